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

# Every legalization keeps a free site on each side of a cell, so that the M2
# pin-access stubs of neighbouring cells stay clear of each other's end-of-line
# keep-out.
set_placement_padding -global -left 1 -right 1

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/route_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "At global route:"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# CLOCK BALANCE ON GLOBAL ROUTES
# The tree stage balanced axil_clk against clk on placement estimates, and the
# routed r08 layout read axil_clk 32.3 ps late at SS once extracted, where its
# global routes had read 2.8 ps. The long clk tree loses more delay to
# extraction than the short axil_clk chain. So the chain of balance buffers at
# the axil_clk pin is shortened or lengthened on global-route parasitics until
# axil_clk leads clk by that 29.5 ps difference, within half a buffer (about
# 12 ps). The ECO measures the result on the extracted layout.
set balance_target -29.5
proc balance_offset {} {
  return [expr {[mean_clock_arrival axil_clk ss] - [mean_clock_arrival clk ss] - $::balance_target}]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set axil_pin [[$block findBTerm axil_clk] getBBox]
set core [$block getCoreArea]
set balance_location [list \
  [expr {min(max([$axil_pin xMin], [$core xMin]), [$core xMax]) / double($dbu)}] \
  [expr {min(max([$axil_pin yMin], [$core yMin]), [$core yMax]) / double($dbu)}]]
set balance_before [balance_offset]
set balance_removed 0
set balance_added 0
while {[balance_offset] > 12.5} {
  set balance [lsort -dictionary [lmap cell [get_cells -quiet clkbuf_balance_axil*] {get_full_name $cell}]]
  if {![llength $balance]} { error "axil_clk is late by [balance_offset] ps with no balance buffer left" }
  # remove_buffers with no name strips every buffer, so the name is checked.
  set last [lindex $balance end]
  if {[$block findInst $last] eq "NULL"} { error "balance buffer $last not found" }
  global_route -start_incremental
  remove_buffers $last
  global_route -end_incremental
  estimate_parasitics -global_routing
  incr balance_removed
}
while {[balance_offset] < -12.5} {
  if {$balance_added == 10} { error "axil_clk is still early by [balance_offset] ps after 10 more buffers" }
  global_route -start_incremental
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets axil_clk] -location $balance_location \
    -buffer_name clkbuf_balance_axil_route -net_name clknet_balance_axil_route
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  incr balance_added
}
puts [format "axil_clk after clk at SS: %.1f ps before, %.1f ps after removing %d and adding %d balance buffers (target %.1f ps)" \
  [expr {$balance_before + $balance_target}] [expr {[balance_offset] + $balance_target}] $balance_removed $balance_added $balance_target]

# CLOCK-PIN SLEW ON GLOBAL ROUTES
# Reported only. Upsizing clock drivers here and estimating the global-route
# parasitics again stopped the timer with EST-0104 (r09 trial), so the repair
# stays in the tree stage and, on the extracted layout, in the ECO.
source [file dirname [info script]]/clock_slew.tcl
report_clock_network_slew "at global route"

# PORT BUDGETS ON GLOBAL ROUTES
# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the SDC is read. Sign-off chooses it on extracted
# parasitics, so the SDC is read again here, where hold is first repaired on
# wire parasitics, rather than kept from the placement estimate.
read_sdc $sdc_file

# REPAIR ON GLOBAL ROUTES
# Slews are repaired 26% under the limits. Detailed routing took scan-enable
# pins on r15s to up to 1.344 times these estimates (an SE pin in
# g_lane[0].u_lane/u_rsqrt, 231.1 ps here and 310.7 ps routed), so a pin must
# read 320 / 1.344 = 238 ps here.
repair_design -slew_margin 26
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repair_design.rpt

# Setup is repaired with 20 ps over the SDC, the largest loss of slack from
# these estimates to extraction at any endpoint of r15s (19.07 ps, in the
# enumerator), so that the routed layout needs no ECO.
estimate_parasitics -global_routing
set setup_margin 20
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired with 10 ps over the SDC's 8 ps uncertainty, for the
# difference between these wire estimates and extraction. With this margin
# sign-off found hold misses on r08 only at two scan inputs, both from a
# reference register chosen without parasitics, which the SDC read above
# removes.
repair_timing -hold -hold_margin 10 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repair_timing.rpt

# Hold repair may give up setup. On the first trial of the split tree it put a
# second hold buffer at s_axis_trk_tvalid, and the ICG enable behind it fell
# to -26.8 ps. Setup is repaired once more, keeping the hold buffers.
estimate_parasitics -global_routing
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/route_congestion_repair_setup.rpt
}

estimate_parasitics -global_routing
report_clock_network_slew "after timing repair at global route"
# On r13, routing added up to 5.7 ps over these estimates inside the tree and
# 4.6 ps at the registers, so pins over 54 and 55 ps here are listed.
report_clock_slew_misses "at global route" {55.0 54.0}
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
