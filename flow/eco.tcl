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
# The port budgets' reference register is the one nearest the mean clock
# arrival when the SDC is read, so the SDC is read again on the extracted
# parasitics, as sign-off reads it. Chosen without them, it sat 10.6 ps later
# at SS and hid a 15 ps hold miss at a scan input.
read_sdc $sdc_file

proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# Neither the kit's Liberty nor the SDC limits fanout, and OpenSTA's fanout
# count crashes without a limit, so only slew and capacitance are counted.
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# CLOCK-PIN SLEW
# Sign-off holds every clock pin to 60 ps of slew at the typical corner, which
# the flow does not load. On the first routed layout the eight pins over it
# (61.4 ps at TT) read 67.3 to 68.0 ps at SS, so here the slew at SS is held
# to 60 ps, about 54 ps at TT. The driver of each net that has a pin over the
# limit is upsized one step at a time.
set clock_slew_limit 60.0
set clock_upsize {
  BUFx2 BUFx3 BUFx3 BUFx4 BUFx4 BUFx5 BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx8
  BUFx8 BUFx10 BUFx10 BUFx12 BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24
  ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5
}

proc clock_slew_drivers {limit} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

set clock_slew_before [llength [clock_slew_drivers $clock_slew_limit]]

set setup_before [worst max]
set hold_before [worst min]
set electrical_before [electrical_violations]
puts [format "Routed design: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations, %d clock nets over %.0f ps at a pin" \
  $setup_before $hold_before $electrical_before $clock_slew_before $clock_slew_limit]

if {$setup_before >= 0 && $hold_before >= 0 && $electrical_before == 0 && $clock_slew_before == 0} {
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

for {set round 0} {$round < 4} {incr round} {
  set drivers [clock_slew_drivers $clock_slew_limit]
  if {![llength $drivers]} break
  set resized 0
  foreach name $drivers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    # The size steps keep the cell's threshold flavour.
    if {![regexp {^(.*)(_ASAP7_75t_(L|R|SL))$} $master -> base flavour] || ![dict exists $clock_upsize $base]} {
      puts "Clock slew: $name ($master) has no larger size here"
      continue
    }
    set larger [dict get $clock_upsize $base]$flavour
    replace_cell $cell $larger
    puts "Clock slew: $name from $master to $larger"
    incr resized
  }
  if {!$resized} break
}
foreach name [clock_slew_drivers $clock_slew_limit] {
  puts "Clock slew: pins behind $name stay over $clock_slew_limit ps"
}

if {$electrical_before > 0} {
  repair_design
}
if {[worst max] < 0} {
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
read_sdc $sdc_file
puts [format "Setup %.1f ps to %.1f ps, hold %.1f ps to %.1f ps, electrical violations %d to %d, clock nets over %.0f ps %d to %d" \
  $setup_before [worst max] $hold_before [worst min] $electrical_before [electrical_violations] \
  $clock_slew_limit $clock_slew_before [llength [clock_slew_drivers $clock_slew_limit]]]
report_tns -max
report_tns -min
