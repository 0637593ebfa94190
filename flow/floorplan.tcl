source [file dirname [info script]]/setup.tcl

# READ DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_verilog $build/synth.v
link_design dvf
read_sdc $sdc_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# DIE SIZE
# The die is square, and its core holds cells, taps and macros at 54 percent:
#   core side = sqrt((1.04 * cell area + macro area) / (0.54 - 0.004))
# The cell area counts each flop at the size of its scan twin, since the scan
# swap follows, and 4 percent more for the buffers of repair_design. Taps and
# the endcaps beside the macros took 0.4 percent of the core in a trial
# floorplan. The die adds the core margin on each side and is rounded up to
# 1.08 um (four rows, twenty sites). DIE_SIDE freezes the side.
set utilization 0.54
set core_margin 2.16
set keepout_side 24.0
set repair_growth 0.04
set tap_share 0.004

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge drive vt]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set needed [expr {$cell_area * (1 + $repair_growth) + $macro_area}]
set core_side [expr {sqrt($needed / ($utilization - $tap_share))}]
set computed_side [expr {ceil(($core_side + 2 * $core_margin) / 1.08) * 1.08}]
puts [format "Cell area %.1f um2 (scan twins), macro area %.1f um2, computed die side %.2f um" \
  $cell_area $macro_area $computed_side]

if {[info exists ::env(DIE_SIDE)] && $::env(DIE_SIDE) ne ""} {
  set die_side $::env(DIE_SIDE)
} else {
  set die_side [format %.2f $computed_side]
}
puts "Die side $die_side um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$die_side - $core_margin}] [expr {$die_side - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# NORTHEAST KEEP-OUT
# The die's process and thermal monitor sits in this corner, so it is blocked
# to placement and to routing on M1 to M7.
set keepout_x0 [expr {$die_side - $keepout_side}]
set keepout_y0 [expr {$die_side - $keepout_side}]
set keepout_box [list [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
  [expr {round($die_side * $dbu)}] [expr {round($die_side * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_box
}

# Rows stop short of the keep-out, so that no rail is left there without straps.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout_box 1] || [$box xMax] <= [lindex $keepout_box 0]} continue
  set site [$row getSite]
  set sites [expr {([lindex $keepout_box 0] - [$box xMin]) / [$site getWidth]}]
  odb::dbRow_create $block [$row getName] $site [$box xMin] [$box yMin] \
    [$row getOrient] [$row getDirection] $sites [$row getSpacing]
  odb::dbRow_destroy $row
}

# MACROS
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

set track_buffers [macros_of $block fakeram7_128x64]
set pair_queues [macros_of $block fakeram_256x128]
set tree_memories [macros_of $block fakeram7_256x32]
if {[llength $track_buffers] != 2 || [llength $pair_queues] < 1 || [llength $tree_memories] != 4} {
  error "expected 2 track buffers, a pair queue and 4 tree memories, found\
    [llength $track_buffers], [llength $pair_queues] and [llength $tree_memories]"
}

set site_width 0.054
set row_height 0.27

# Track buffers stand one above the other near the west pins, pins east.
set x [snap [expr {$core_x0 + 0.08 * $core_width}] $site_width $core_x0]
set y [expr {$core_y0 + 0.5 * $core_height - 21.6 - 3.0}]
foreach name $track_buffers {
  place_macro -macro_name $name -location [list $x [snap $y $row_height $core_y0]] -orientation MY
  set y [expr {$y + 21.6 + 6.0}]
}

# The pair queue stands upright between the enumerator and the lane, pins east.
set x [snap [expr {$core_x0 + 0.40 * $core_width}] $site_width $core_x0]
set y [expr {$core_y0 + 0.5 * $core_height - 42.0 * [llength $pair_queues]}]
foreach name $pair_queues {
  place_macro -macro_name $name -location [list $x [snap $y $row_height $core_y0]] -orientation MY
  set y [expr {$y + 84.0 + 6.0}]
}

# Tree memories form two columns just south of the keep-out. The walk logic sits
# in the channel between them, so the west column faces east and the east column west.
set channel 14.0
set east_x [snap [expr {$core_x1 - 2.0 - 8.36}] $site_width $core_x0]
set west_x [snap [expr {$east_x - $channel - 8.36}] $site_width $core_x0]
set top_y [expr {$keepout_y0 - 3.0 - 42.0}]
foreach {name x orient y} [list \
    [lindex $tree_memories 0] $west_x MY $top_y \
    [lindex $tree_memories 1] $east_x R0 $top_y \
    [lindex $tree_memories 2] $west_x MY [expr {$top_y - 45.0}] \
    [lindex $tree_memories 3] $east_x R0 [expr {$top_y - 45.0}]] {
  place_macro -macro_name $name -location [list $x [snap $y $row_height $core_y0]] -orientation $orient
}
set tree_bottom [expr {$top_y - 45.0}]
if {$tree_bottom < $core_y0 + 20.0} {
  error "the die is too small for the tree memory columns below the keep-out"
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# PINS
# Tracks enter on the west edge and the trigger word leaves on the east edge below
# the tree memories. The AXI4-Lite, scan, clock and reset pins share the south edge.
set track_pins {s_axis_trk_tvalid s_axis_trk_tready s_axis_trk_tlast}
for {set bit 0} {$bit < 96} {incr bit} { lappend track_pins "s_axis_trk_tdata\[$bit\]" }
set trigger_pins {trig_valid}
for {set bit 63} {$bit >= 0} {incr bit -1} { lappend trigger_pins "trig_data\[$bit\]" }

set_io_pin_constraint -region left:* -group -order -pin_names $track_pins
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$core_y0 + 4.0}] [expr {$tree_bottom - 4.0}]] \
  -group -order -pin_names $trigger_pins
set_io_pin_constraint -region bottom:* -pin_names {
  clk rst_n axil_clk axil_rst_n scan_en scan_mode scan_in* scan_out* s_axil_*}
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude top:* -exclude [format "right:%.2f-%.2f" $keepout_y0 $die_side]

write_db $build/floorplan.odb
