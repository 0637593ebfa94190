source [file dirname [info script]]/setup.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# LAYERS
# Signals stay on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the supply
# mesh and the block pins only.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 loses most of its tracks to pin access and M3 to the vias down to it.
# Holding back most of both moves long wires up to M4 and M5, where detailed
# routing has room, for no loss of slack at global route.
set_global_routing_layer_adjustment M2 0.70
set_global_routing_layer_adjustment M3 0.60
set_global_routing_layer_adjustment M4-M7 0.10

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/route_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "At global route:"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# REPAIR ON GLOBAL ROUTES
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repair_design.rpt

# Short scan links read up to 20 ps less hold once extracted, hence the margin.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repair_timing.rpt

estimate_parasitics -global_routing
puts "After repair at global route:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this normally finds nothing.
repair_antennas -iterations 3
check_antennas -report_file $build/route_antennas_global.rpt

# FILL
# Fill goes in before detailed routing, so the router sees every cell that the
# GDS will hold. Each gap takes the flavour of its neighbours' implant, so all
# three flavours are offered.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/groute.odb
