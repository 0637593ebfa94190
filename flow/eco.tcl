source [file dirname [info script]]/setup.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

set block [ord::get_db_block]

# The kit has one set of extraction rules, so the route stage's SPEF serves
# both corners.
foreach scene {ss ff} {
  read_spef -corner $scene $build/route.spef
}

proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

set setup_before [worst max]
set hold_before [worst min]
set electrical_before [electrical_violations]
puts [format "Routed design: setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" \
  $setup_before $hold_before $electrical_before]

if {$setup_before >= 0 && $hold_before >= 0 && $electrical_before == 0} {
  puts "No violations, the routed design passes unchanged"
  write_db $build/eco.odb
  exit
}

# Every net's pins, cells and places, to find the nets that the edits touch.
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures $block]
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [[$inst getMaster] getName]
}

# EDITS
remove_fillers
global_route -start_incremental

if {$electrical_before > 0} {
  repair_design
}
if {$setup_before < 0} {
  repair_timing -setup -setup_margin 0
}
repair_timing -hold -hold_margin 5 -allow_setup_violations

# repair_timing can leave a few hold endpoints. Each gets a delay cell of its
# own in front of the pin.
set patched 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  set net [get_nets -of_objects $pin]
  insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -net $net -load_pins [list $pin] \
    -buffer_name eco_hold_$patched -net_name eco_hold_net_$patched
  incr patched
}
puts "Patched $patched hold endpoints with delay cells"

# Only new and resized cells move: the rest are locked while legalizing.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} continue
  if {[dict get $placed_before $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# REROUTE
# Wires of every touched net are taken off, so the router rebuilds them from
# the new guides.
set after [net_signatures $block]
set rerouted 0
dict for {name signature} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "Rerouting $rerouted nets"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

detailed_route \
  -output_drc $build/eco_drc.rpt \
  -output_maze $build/eco_maze.log \
  -verbose 1

check_antennas -report_file $build/eco_antennas.rpt
if {![design_is_routed]} { error "some nets are left unrouted after the ECO" }

write_db $build/eco.odb

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build/eco.spef
}
puts [format "Setup %.1f ps to %.1f ps, hold %.1f ps to %.1f ps, electrical violations %d to %d" \
  $setup_before [worst max] $hold_before [worst min] $electrical_before [electrical_violations]]
report_tns -max
report_tns -min
