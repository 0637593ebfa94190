set build $::env(BUILD)
set round $::env(ECO_ROUND)
source [file dirname [info script]]/eco_route.tcl

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set work $build/eco_check_$round
file delete -force $work
file mkdir $work
set start [clock milliseconds]

# WINDOWS
# Wire boxes are widened by 1 um, which is far beyond the widest spacing rule
# on M1 to M7.
set nets [read_names $::env(ECO_NETS)]
set margin [expr {1 * $dbu}]
set square [expr {10 * $dbu}]
proc clip {value low high} {
  return [expr {min(max($value, $low), $high)}]
}
set windows {}
if {[info exists ::env(ECO_STRIP)]} {
  lassign [split $::env(ECO_STRIP) /] strip strips
  set width [expr {([$die dx] + $strips - 1) / $strips}]
  set x [expr {[$die xMin] + $strip * $width}]
  lappend windows [list $x [$die yMin] [expr {min($x + $width, [$die xMax])}] [$die yMax]]
} else {
  set marked {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    dict for {layer boxes} [wire_boxes [$net getWire]] {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set column0 [expr {([clip [expr {$x0 - $margin}] [$die xMin] [$die xMax]] - [$die xMin]) / $square}]
        set column1 [expr {([clip [expr {$x1 + $margin}] [$die xMin] [$die xMax]] - [$die xMin]) / $square}]
        set row0 [expr {([clip [expr {$y0 - $margin}] [$die yMin] [$die yMax]] - [$die yMin]) / $square}]
        set row1 [expr {([clip [expr {$y1 + $margin}] [$die yMin] [$die yMax]] - [$die yMin]) / $square}]
        for {set row $row0} {$row <= $row1} {incr row} {
          for {set column $column0} {$column <= $column1} {incr column} {
            dict set marked $row $column 1
          }
        }
      }
    }
  }
  foreach row [lsort -integer [dict keys $marked]] {
    set columns [lsort -integer [dict keys [dict get $marked $row]]]
    set first [lindex $columns 0]
    set last $first
    foreach column [concat [lrange $columns 1 end] {{}}] {
      if {$column ne "" && $column == $last + 1} {
        set last $column
        continue
      }
      lappend windows [list \
        [expr {[$die xMin] + $first * $square}] [expr {[$die yMin] + $row * $square}] \
        [expr {min([$die xMin] + ($last + 1) * $square, [$die xMax])}] \
        [expr {min([$die yMin] + ($row + 1) * $square, [$die yMax])}]]
      set first $column
      set last $column
    }
  }
}
if {![llength $windows]} { error "ECO check: no window to check" }
set area 0.0
foreach window $windows {
  lassign $window x0 y0 x1 y1
  set area [expr {$area + ($x1 - $x0) * double($y1 - $y0) / $dbu / $dbu}]
}
puts [format "ECO check %s: %d windows, %.0f um2, around %d nets" $round [llength $windows] $area [llength $nets]]

# REPORT READER
proc read_markers {file} {
  set markers {}
  if {![file exists $file]} { return $markers }
  set channel [open $file]
  set type ""
  set sources ""
  foreach line [split [read $channel] "\n"] {
    set number {(-?[0-9.]+)}
    if {[regexp {^violation type:\s*(.*)$} $line - type]} continue
    if {[regexp {^\s*srcs:\s*(.*)$} $line - sources]} continue
    if {[regexp "^\\s*bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)" \
      $line - x0 y0 x1 y1 layer]} {
      lappend markers [list $type $layer $x0 $y0 $x1 $y1 $sources]
      continue
    }
    if {[string trim $line] ne ""} {
      close $channel
      error "ECO check: unread line in $file: $line"
    }
  }
  close $channel
  return $markers
}

# CHECK
# The check keeps the database's global-routing cells and works in tiles of
# seven cells from the die's origin. On r15 every marker found only at a tile
# edge lay on one of these lines, while cells of 3 um put the edges where the
# edge test below could not predict them.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "ECO check: the database has no global-routing grid" }
proc set_cells {step} {
  set die [[ord::get_db_block] getDieArea]
  set grid [[ord::get_db_block] getGCellGrid]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
}
set found {}
set index 0
foreach window $windows {
  set file $work/window_$index.rpt
  drt::check_drc -box $window -output_file $file -marker_name eco_check_$index
  set category [$block findMarkerCategory eco_check_$index]
  set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  set markers [read_markers $file]
  if {[llength $markers] != $count} {
    error "ECO check: window $index holds $count markers and its report [llength $markers]"
  }
  foreach marker $markers {
    dict set found [lrange $marker 0 5] [lindex $marker 6]
  }
  incr index
}
set check_end [clock milliseconds]

# MARKERS AT TILE EDGES
# A wire cut at a tile's edge can read as a spacing or width error of its own
# net there. A marker within 0.1 um of such an edge is set aside only when a
# second check, on a window centred on it with the cells resized so that the
# marker lies in the middle of a tile, does not find it again.
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set edges_x {}
set edges_y {}
for {set i 0} {$i < [llength $grid_x]} {incr i 7} { lappend edges_x [expr {[lindex $grid_x $i] / double($dbu)}] }
for {set i 0} {$i < [llength $grid_y]} {incr i 7} { lappend edges_y [expr {[lindex $grid_y $i] / double($dbu)}] }
lappend edges_x [expr {[$die xMax] / double($dbu)}]
lappend edges_y [expr {[$die yMax] / double($dbu)}]
proc near_edge {low high edges} {
  foreach edge $edges {
    if {$low - 0.1 <= $edge && $edge <= $high + 0.1} { return $edge }
  }
  return ""
}

# CENTRING CELL SIZE
proc centring_step {x y} {
  set die [[ord::get_db_block] getDieArea]
  set best 0
  set best_score 1.0
  for {set step 400} {$step <= 800} {incr step} {
    set tile [expr {7.0 * $step}]
    set fraction_x [expr {fmod($x - [$die xMin], $tile) / $tile}]
    set fraction_y [expr {fmod($y - [$die yMin], $tile) / $tile}]
    set score [expr {max(abs($fraction_x - 0.5), abs($fraction_y - 0.5))}]
    if {$score < $best_score} {
      set best $step
      set best_score $score
    }
  }
  return $best
}

# Markers within 0.3 um of each other share one centred check.
set counted {}
set groups {}
dict for {key sources} $found {
  lassign $key type layer x0 y0 x1 y1
  set edge_x [near_edge $x0 $x1 $edges_x]
  set edge_y [near_edge $y0 $y1 $edges_y]
  if {$edge_x eq "" && $edge_y eq ""} {
    dict set counted $key $sources
    continue
  }
  set centre_x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
  set centre_y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
  set edge [string trim "x $edge_x y $edge_y"]
  set placed 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [lindex $groups $i] group_x group_y members
    if {abs($group_x - $centre_x) <= 300 && abs($group_y - $centre_y) <= 300} {
      lset groups $i 2 [concat $members [list [list $key $edge]]]
      set placed 1
      break
    }
  }
  if {!$placed} { lappend groups [list $centre_x $centre_y [list [list $key $edge]]] }
}

# CENTRED CHECKS
set set_aside 0
set recheck 0
foreach group $groups {
  lassign $group centre_x centre_y members
  set step [centring_step $centre_x $centre_y]
  set_cells $step
  set half [expr {2 * $dbu}]
  set window [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
    [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
  set file $work/recheck_$recheck.rpt
  drt::check_drc -box $window -output_file $file -marker_name eco_recheck_$recheck
  incr recheck
  set markers [read_markers $file]
  foreach member $members {
    lassign $member key edge
    lassign $key type layer x0 y0 x1 y1
    set again 0
    foreach marker $markers {
      lassign $marker other_type other_layer u0 v0 u1 v1
      if {$other_type eq $type && $other_layer eq $layer && abs($u0 - $x0) <= 0.02 && abs($v0 - $y0) <= 0.02
          && abs($u1 - $x1) <= 0.02 && abs($v1 - $y1) <= 0.02} {
        set again 1
      }
    }
    set sources [dict get $found $key]
    puts [format "ECO check %s: %s on %s at (%.3f, %.3f) %s, tile edge at %s; centred check %d (cells of %.3f um): %s (%d markers in its window)" \
      $round $type $layer $x0 $y0 $sources $edge [expr {$recheck - 1}] [expr {$step / double($dbu)}] \
      [expr {$again ? "found again, counted" : "not found, set aside"}] [llength $markers]]
    if {$again} {
      dict set counted $key $sources
    } else {
      incr set_aside
    }
  }
}
puts [format "ECO check %s: %d markers found, %d at tile edges set aside after %d centred checks, %d counted; %.1f s to check, %.1f s in all" \
  $round [dict size $found] $set_aside $recheck [dict size $counted] [expr {($check_end - $start) / 1000.0}] \
  [expr {([clock milliseconds] - $start) / 1000.0}]]
if {![dict size $counted]} { exit 0 }

# NEXT ROUND
# Counted markers are written in the router's report format, so that their
# nets are found as for the router's markers.
set report $work/eco_check.rpt
set channel [open $report w]
dict for {key sources} $counted {
  lassign $key type layer x0 y0 x1 y1
  puts $channel "violation type: $type"
  puts $channel "\tsrcs: $sources"
  puts $channel "\tbbox = ($x0, $y0) - ($x1, $y1) on Layer $layer"
  puts [format "ECO check %s: counted %s on %s at (%.3f, %.3f) - (%.3f, %.3f), %s" $round $type $layer $x0 $y0 $x1 $y1 $sources]
}
close $channel

set base [read_names $::env(ECO_BASE)]
set next $base
foreach name [concat [marker_nets $report] [eco_route_blockers $report {}]] {
  if {[lsearch -exact $next $name] < 0} { lappend next $name }
}
puts [format "ECO check %s: next round routes %d nets (%d from the router's markers): %s" $round [llength $next] \
  [llength $base] $next]
write_names $::env(ECO_NEXT) $next
exit 3
