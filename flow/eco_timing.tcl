# The ECO stage's last step: the routed database is checked, written as the
# stage's result and extracted, and its timing is reported. flow/eco.sh runs
# it only on a database whose last route left no marker.
source [file dirname [info script]]/setup.tcl

read_db $::env(ECO_ROUTED)
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
source [file dirname [info script]]/clock_slew.tcl

check_antennas -report_file $build/eco_antennas.rpt
if {![design_is_routed]} { error "some nets are left unrouted after the ECO" }
write_db $build/eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build/eco.spef
}
# Read again on the extracted parasitics, as in flow/eco.tcl.
read_sdc $sdc_file

proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}
set clock_slew_limit 58.0
puts [format "Setup after the ECO %.1f ps, hold %.1f ps, %d slew or capacitance violations, %d clock nets over %.0f ps at a pin, axil_clk %.1f ps after clk" \
  [worst max] [worst min] [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] \
  [llength [clock_slew_drivers $clock_slew_limit]] $clock_slew_limit \
  [expr {[mean_clock_arrival axil_clk ss] - [mean_clock_arrival clk ss]}]]
report_tns -max
report_tns -min
