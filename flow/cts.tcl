source [file dirname [info script]]/setup.tcl

read_db $build/scan_stitch.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# Clock nets are routed on M4 to M7, so they are estimated with M5 rather
# than the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The SRAM clock pins are taken off before the tree is built and hung on the
# register tree afterwards, because the tree builder would give the SRAMs a
# macro tree that runs ahead of the registers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] has no clock" }
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Disconnected [llength $sram_clock_pins] SRAM clock pins"

# CLOCK TREE
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# DUMMY LOADS
# The tree builder hangs inverters that drive nothing on light leaf nets to
# even out their load (a6: 1,539 of them, 141 um2, 0.40 points of the core).
# They are removed once the tree is built, which keeps its topology. Building
# without them gave a tree whose clusterer branches read up to 61 ps at
# global route.
set dummy_loads 0
foreach inst [$block getInsts] {
  if {[string match clkload* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr dummy_loads
  }
}
puts "Removed $dummy_loads dummy loads"

# SRAMS ON THE REGISTER TREE
proc leaf_buffers {block root_net_name} {
  set leaves {}
  set nets [list [$block findNet $root_net_name]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        set drives_registers 1
        continue
      }
      if {[string match BUF* [$master getName]] && ![string match clkbuf_sram_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
    if {$drives_registers} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend leaves [$iterm getInst] }
      }
    }
  }
  return $leaves
}

# SRAM BUFFERS
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $sram_clock_pins {
  lassign $entry iterm root_name
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_buffers $block $root_name] {
    lassign [[$leaf findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf buffer of $root_name for [$sram getName]" }

  set feed [[$best findITerm A] getNet]
  set name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]"
  set buffer [odb::dbInst_create $block $clock_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "%s: clock from %s, leaf %s at %.1f um" [$sram getName] $name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# CLOCK PORT BUFFER
# A buffer at the clk port takes over the 74 um wire to the tree's first
# buffer, whose input read 68.8 ps at SS on global routes behind the SDC's
# input driver.
proc port_location {block name} {
  set dbu [$block getDbUnitsPerMicron]
  set pin [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  return [list \
    [expr {min(max([$pin xMin], [$core xMin]), [$core xMax]) / double($dbu)}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax]) / double($dbu)}]]
}
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets clk] -location [port_location $block clk] \
  -buffer_name clkbuf_port_clk -net_name clknet_port_clk

# SUPPLY PINS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# LEGALIZATION
# Every legalization keeps one free site on each side of a cell, as in the
# placement stage, so that neighbouring pins stay out of each other's M2
# end-of-line keep-out.
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# CLOCK-NETWORK SLEW
# Pins inside the tree are repaired as well as the registers, because a gated
# group's registers can lie far apart (on r12 an anchor FIFO entry's branch,
# 95 um tall, read 87.3 ps at SS at a buffer input). The targets are the SDC's
# 60 ps less what routing added on r13 at SS over placement estimates, which
# was up to 9.6 ps at the registers and 11.9 ps inside the tree.
source [file dirname [info script]]/clock_slew.tcl
set cts_slew_limit {50.0 46.0}
report_clock_network_slew "after the tree"
set slew_resized [upsize_clock_drivers $cts_slew_limit 6]
estimate_parasitics -placement

# PIN MOVES
set slew_moved [move_slow_clock_pins $cts_slew_limit]
estimate_parasitics -placement
incr slew_resized [upsize_clock_drivers $cts_slew_limit 3]
estimate_parasitics -placement

# DRIVER SPLITS
set slew_split [split_clock_drivers $cts_slew_limit clkbuf_split 1 splits]
estimate_parasitics -placement
incr slew_split -[merge_failed_splits $cts_slew_limit $splits]
estimate_parasitics -placement
incr slew_resized [upsize_clock_drivers $cts_slew_limit 3]
estimate_parasitics -placement

# REPEATERS
set slew_buffers [buffer_slow_clock_pins $cts_slew_limit]
incr slew_resized [upsize_clock_drivers $cts_slew_limit 3]
estimate_parasitics -placement
report_clock_network_slew "after repair"
set slew_left [dict size [clock_slew_misses $cts_slew_limit]]
puts "Clock slew: $slew_resized drivers upsized, $slew_moved pins moved, $slew_split split, $slew_buffers buffers added, $slew_left nets still over the targets at SS"

# CLOCK BALANCE
# The axil_clk root takes buffers until its mean arrival at SS is within half
# a buffer (about 12 ps) of clk's, because the two clocks are timed together
# and the small axil_clk tree comes out far earlier.
set ::clock_tree_built 1
set balance_location [port_location $block axil_clk]
set balance_buffers 0
while {[mean_clock_arrival clk ss] - [mean_clock_arrival axil_clk ss] > 12.5} {
  if {$balance_buffers == 40} { error "axil_clk is still ahead of clk after 40 buffers" }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets axil_clk] -location $balance_location \
    -buffer_name clkbuf_balance_axil -net_name clknet_balance_axil
  estimate_parasitics -placement
  incr balance_buffers
}

# BALANCE CHAIN SLEW
# The balance chain is repaired like the tree, and its first buffer's wire to
# the axil_clk tree (about 90 um) gets a repeater. The pin at the far end read
# 59.3 ps at SS after timing repair behind a BUFx12, and 60.7 ps on global
# routes behind a BUFx24.
# The estimate between upsizing and buffering is needed, because inserting a
# buffer straight after upsizing stops the timer with EST-0104.
incr slew_resized [upsize_clock_drivers $cts_slew_limit 3]
estimate_parasitics -placement
incr slew_buffers [buffer_slow_clock_pins $cts_slew_limit]
detailed_placement
estimate_parasitics -placement
foreach scene {ss ff} {
  puts [format "Mean arrival at %s: clk %.1f ps, axil_clk %.1f ps after %d balance buffers" $scene \
    [mean_clock_arrival clk $scene] [mean_clock_arrival axil_clk $scene] $balance_buffers]
}

# POST-TREE TIMING
source $sdc_file

puts "Before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# TIMING REPAIR
# Hold is repaired with 10 ps over the SDC's 8 ps uncertainty, because the
# extracted layout reads fast-corner hold up to 20 ps worse than this estimate.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10 -allow_setup_violations

detailed_placement
check_placement -verbose

# CLOCK SLEW AFTER REPAIR
# Register sizing and legalization took the worst clock pin from 49.9 to
# 62.2 ps at SS here. The slew is only reported, and the global route stage
# repairs it on wire parasitics.
estimate_parasitics -placement
report_clock_network_slew "after timing repair"
report_clock_slew_misses "after timing repair" $cts_slew_limit

# REPORTS
estimate_parasitics -placement
report_cts
foreach scene {ss ff} {
  puts "Clock skew and latency at $scene:"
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
report_design_area

write_db $build/cts.odb
