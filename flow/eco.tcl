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

# CLOCK-NETWORK SLEW
# The SDCs hold every pin of the clock network to 60 ps at every corner. The
# drivers of pins over 58 ps at SS on the extracted layout are upsized, which
# leaves 2 ps for the final extraction.
source [file dirname [info script]]/clock_slew.tcl
set clock_slew_limit 58.0
set clock_slew_before [llength [clock_slew_drivers $clock_slew_limit]]

# CLOCK BALANCE
# The global route stage balances axil_clk against clk to within half a stage
# of the chain at the axil_clk pin. Each BUFx12 there adds about 21 ps at SS,
# and a moved chain reroutes the clock's root, so the ECO moves the chain only
# when the extracted layout is off by more than a whole stage.
proc balance_offset {} {
  return [expr {[mean_clock_arrival axil_clk ss] - [mean_clock_arrival clk ss]}]
}
set balance_before [balance_offset]
set balance_steps 0
if {abs($balance_before) > 25.0} {
  set balance_steps [expr {round($balance_before / 21.0)}]
}

set setup_before [worst max]
set hold_before [worst min]
set electrical_before [electrical_violations]
puts [format "Routed design: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations, %d clock nets over %.0f ps at a pin, axil_clk %.1f ps after clk" \
  $setup_before $hold_before $electrical_before $clock_slew_before $clock_slew_limit $balance_before]

if {$setup_before >= 0 && $hold_before >= 0 && $electrical_before == 0 && $clock_slew_before == 0 && $balance_steps == 0} {
  puts "No violations, the routed design passes unchanged"
  write_db $build/eco_edit.odb
  set channel [open $build/eco_nets.txt w]
  close $channel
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
set location_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [[$inst getMaster] getName]
  dict set location_before [$inst getName] [$inst getLocation]
}

# EDITS
remove_fillers
global_route -start_incremental

for {set step 0} {$step < $balance_steps} {incr step} {
  set balance [lsort -dictionary [lmap cell [get_cells -quiet clkbuf_balance_axil*] {get_full_name $cell}]]
  if {![llength $balance]} { error "axil_clk is late with no balance buffer left" }
  # remove_buffers with no name strips every buffer, so the name is checked.
  set last [lindex $balance end]
  if {[$block findInst $last] eq "NULL"} { error "balance buffer $last not found" }
  remove_buffers $last
  puts "Clock balance: removed $last"
}
if {$balance_steps < 0} {
  set dbu [$block getDbUnitsPerMicron]
  set axil_pin [[$block findBTerm axil_clk] getBBox]
  set core [$block getCoreArea]
  set balance_location [list \
    [expr {min(max([$axil_pin xMin], [$core xMin]), [$core xMax]) / double($dbu)}] \
    [expr {min(max([$axil_pin yMin], [$core yMin]), [$core yMax]) / double($dbu)}]]
  for {set step 0} {$step < -$balance_steps} {incr step} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets axil_clk] -location $balance_location \
      -buffer_name clkbuf_balance_axil_eco -net_name clknet_balance_axil_eco
    puts "Clock balance: added a buffer at the axil_clk pin"
  }
}

upsize_clock_drivers $clock_slew_limit 4 none

# A driver that is already the largest buffer is split, as in the tree stage.
set split_drivers [split_clock_drivers $clock_slew_limit clkbuf_split_eco 0 split_pairs]

# Each copy puts a second buffer input on its parent net, which is extracted
# only after the ECO's routes, so the parent's driver goes one size up now.
# On r17 the ICGx1 in front of a split BUFx24 reached 65.6 ps at SS.
set upsized_parents {}
foreach copy_name [dict keys $split_pairs] {
  set parent_net [get_nets -of_objects [get_pins $copy_name/A]]
  set parent_pin [get_pins -quiet -of_objects $parent_net -filter "direction==output"]
  if {![llength $parent_pin]} {
    puts "Clock slew: the parent of $copy_name is driven by a port"
    continue
  }
  set parent [get_cells -of_objects $parent_pin]
  set parent_name [get_full_name $parent]
  if {[dict exists $upsized_parents $parent_name]} continue
  set master [get_property $parent ref_name]
  if {![regexp {^(.*)(_ASAP7_75t_(L|R|SL))$} $master -> base flavour] || ![dict exists $::clock_upsize $base]} {
    puts "Clock slew: parent $parent_name of $copy_name ($master) has no larger size here"
    continue
  }
  set larger [dict get $::clock_upsize $base]$flavour
  replace_cell $parent $larger
  dict set upsized_parents $parent_name 1
  puts "Clock slew: parent $parent_name of $copy_name from $master to $larger"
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

# Only new and resized cells move: the rest are locked while legalizing, with
# the padding of the earlier stages.
set_placement_padding -global -left 1 -right 1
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
# Only the wires of touched nets are taken off, and the router keeps every
# other net as it is. Its first pass still visits the whole die.
set after [net_signatures $block]
set touched {}
dict for {name signature} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
  lappend touched $name
}

source [file dirname [info script]]/eco_route.tcl
destroy_wires $block $touched
puts "Rerouting [llength $touched] touched nets"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# The touched nets are routed in openroad processes of their own, without the
# timing graph and parasitics (flow/eco.sh): the edited database and the list
# of touched nets are written here.
write_db $build/eco_edit.odb
set channel [open $build/eco_nets.txt w]
puts $channel [join $touched "\n"]
close $channel
