source [file dirname [info script]]/setup.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl

source [file dirname [info script]]/supply_stacks.tcl
narrow_supply_stacks [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# DATABASE, DEF AND NETLIST
write_db $build/final.odb
write_def $build/final.def
write_sdc $build/final.sdc

# Fill, decap and tap cells have no logic and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signal_pins [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {![llength $signal_pins]} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $build/final.v

# GDS
# KLayout reads the LEFs named in the technology file relative to the DEF's
# folder, so the file is written beside the DEF. From anywhere else the
# signal vias are dropped with a warning only.
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} {set lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_lefs [lmap sram $srams {set lef $platform_dir/lef/$sram.lef}]
set cell_gds [lmap vt {L R SL} {set gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]

exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $build/final.lyt \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $build

# The kit's SRAM abstracts have no layout, so their cells stay empty.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
file delete $build/final.gds
exec klayout -zz \
  -rd design_name=dvf \
  -rd in_def=$build/final.def \
  -rd in_files=[join $cell_gds] \
  -rd seal_file= \
  -rd out_file=$build/final.gds \
  -rd tech_file=$build/final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build/final_gds.log
if {![file exists $build/final.gds]} { error "KLayout wrote no GDS, see $build/final_gds.log" }
puts "Wrote $build/final.gds ([file size $build/final.gds] bytes)"

# LAYOUT PICTURE
exec klayout -zz \
  -rd gds=$build/final.gds \
  -rd image=$build/final.png \
  -r [file dirname [info script]]/layout_image.py >& $build/final_png.log
if {![file exists $build/final.png]} { error "KLayout drew no picture, see $build/final_png.log" }

# TIMING ON EXTRACTED PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build/final.spef
}
# The port budgets' reference register is chosen again on these parasitics.
read_sdc $sdc_file
foreach scene {ss ff} {
  puts "Clocks at $scene:"
  report_clock_skew -setup -scenes $scene
  report_clock_skew -hold -scenes $scene
  report_clock_latency -scenes $scene
}
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {slew capacitance fanout}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
