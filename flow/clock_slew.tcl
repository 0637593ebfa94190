# UPSIZE STEPS
set ::clock_upsize {
  BUFx2 BUFx3 BUFx3 BUFx4 BUFx4 BUFx5 BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx8
  BUFx8 BUFx10 BUFx10 BUFx12 BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24
  ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5
}

# CLOCK-NETWORK PINS
proc clock_network_loads {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "clock [get_name $clock] has no source port with a net" }
      lappend queue [get_nets [[$port getNet] getName]]
    }
  }
  set visited {}
  set loads {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      if {![sta::is_clock $pin]} continue
      dict set loads [get_full_name $pin] $pin
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
        if {![sta::is_clock $output]} continue
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next] && $next ne "NULL"} { lappend queue $next }
      }
    }
  }
  if {![dict size $loads]} { error "no clock pins found" }
  return $loads
}

# CLOCK SINKS
proc clock_sinks {loads} {
  set sinks {}
  dict for {name pin} $loads {
    set passes 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
      if {[sta::is_clock $output]} { set passes 1 }
    }
    if {!$passes} { dict set sinks $name $pin }
  }
  return $sinks
}

# SLOW PINS BY DRIVER
proc clock_slew_misses {limit} {
  lassign $limit sink_limit inner_limit
  if {$inner_limit eq ""} { set inner_limit $sink_limit }
  set loads [clock_network_loads]
  set sinks [clock_sinks $loads]
  set misses {}
  dict for {name pin} $loads {
    set pin_limit [expr {[dict exists $sinks $name] ? $sink_limit : $inner_limit}]
    if {[get_property $pin slew_max] <= $pin_limit} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      dict lappend misses [get_full_name [get_cells -of_objects $driver]] $pin
    }
  }
  return $misses
}

proc clock_slew_drivers {limit} {
  return [dict keys [clock_slew_misses $limit]]
}

# DRIVER UPSIZING
# Parasitics are estimated between rounds only when asked for, because on r09
# estimating them there left the timer reading the slews from before the edits
# for the rest of the process.
proc upsize_clock_drivers {limit rounds {parasitics none}} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set drivers [clock_slew_drivers $limit]
    if {![llength $drivers]} break
    set resized 0
    foreach name $drivers {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)(_ASAP7_75t_(L|R|SL))$} $master -> base flavour] || ![dict exists $::clock_upsize $base]} {
        puts "Clock slew: $name ($master) has no larger size here"
        continue
      }
      set larger [dict get $::clock_upsize $base]$flavour
      replace_cell $cell $larger
      puts "Clock slew: $name from $master to $larger"
      incr resized
    }
    incr total $resized
    if {!$resized} break
    if {$parasitics ne "none"} { estimate_parasitics -$parasitics }
  }
  return $total
}

# SLEW REPORTS
proc worst_slew {pins scene} {
  set worst 0.0
  set worst_name ""
  dict for {name pin} $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set text [$vertex slew_scenes_string $edge [sta::find_scene $scene] max 0 3]
      if {![string is double -strict $text]} { error "unread slew '$text' at $name at $scene" }
      if {$text > $worst} {
        set worst $text
        set worst_name $name
      }
    }
  }
  return [list $worst $worst_name]
}

proc report_clock_network_slew {label} {
  set loads [clock_network_loads]
  set sinks [clock_sinks $loads]
  foreach scene {ss ff} {
    lassign [worst_slew $sinks $scene] worst worst_name
    lassign [worst_slew $loads $scene] network network_name
    puts [format "Clock-pin slew %s at %s: sinks %.1f ps at %s (%d pins), network %.1f ps at %s (%d pins)" \
      $label $scene $worst $worst_name [dict size $sinks] $network $network_name [dict size $loads]]
  }
}

# REPEATERS
# A repeater is never given another in front of it or behind it, because each
# level delays its registers by about 25 ps at SS (on r15 a second repeater in
# front of two single-register repeaters set the register arrival spread at
# 92.3 ps). A slow repeater moves halfway towards its slow side instead, and
# upsizing takes up the longer wire on the other side.
proc buffer_slow_clock_pins {limit {parasitics placement}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set misses [clock_slew_misses $limit]
    if {![dict size $misses]} break
    if {$parasitics eq "global_routing"} { global_route -start_incremental }

    # REPEATERS WITH A SLOW INPUT
    set moved {}
    dict for {driver pins} $misses {
      set driver_pin [sta::sta_to_db_pin [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]]
      lassign [$driver_pin getAvgXY] found driver_x driver_y
      foreach pin $pins {
        set repeater [[sta::sta_to_db_pin $pin] getInst]
        if {![string match clkbuf_slew* [$repeater getName]] || [dict exists $moved [$repeater getName]]} continue
        lassign [$repeater getLocation] x y
        $repeater setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
        dict set moved [$repeater getName] 1
        puts [format "Clock slew: %s moved halfway towards its driver %s, to (%.1f, %.1f) um" [$repeater getName] $driver \
          {*}[lmap value [$repeater getLocation] {expr {$value / double($dbu)}}]]
      }
    }

    # PIN GROUPS
    dict for {driver pins} $misses {
      set net [get_nets -of_objects [lindex $pins 0]]
      set driver_pin [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction==output"]]
      set driver_inst [$driver_pin getInst]
      lassign [$driver_pin getAvgXY] found driver_x driver_y
      set driver_x [expr {$driver_x / double($dbu)}]
      set driver_y [expr {$driver_y / double($dbu)}]
      set groups {}
      set members {}
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} { error "clock pin [get_full_name $pin] not found in the database" }
        if {[dict exists $moved [[$iterm getInst] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        dict lappend groups "[expr {int($x / 15.0)}] [expr {int($y / 15.0)}]" [list $pin $x $y]
        lappend members [list $pin $x $y]
      }
      if {![llength $members]} continue

      # SLOW LOADS OF A REPEATER
      if {[string match clkbuf_slew* [$driver_inst getName]]} {
        if {[dict exists $moved [$driver_inst getName]]} continue
        set count [llength $members]
        set centre_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / $count}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / $count}]
        lassign [$driver_inst getLocation] x y
        $driver_inst setLocation [expr {round(($x + $centre_x * $dbu) / 2.0)}] [expr {round(($y + $centre_y * $dbu) / 2.0)}]
        dict set moved [$driver_inst getName] 1
        puts [format "Clock slew: %s moved halfway towards its %d slow loads, to (%.1f, %.1f) um" $driver $count \
          {*}[lmap value [$driver_inst getLocation] {expr {$value / double($dbu)}}]]
        continue
      }

      # NEW REPEATERS
      # A group more than 25 um from its driver is slow because of the wire to
      # it, so its buffer is placed halfway along that wire.
      dict for {square members} $groups {
        set count [llength $members]
        set centre_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / $count}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / $count}]
        set location [list $centre_x $centre_y]
        if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) > 25.0} {
          set location [list [expr {($centre_x + $driver_x) / 2.0}] [expr {($centre_y + $driver_y) / 2.0}]]
        }
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net -load_pins [lmap member $members {lindex $member 0}] \
          -location $location -buffer_name clkbuf_slew -net_name clknet_slew
        puts [format "Clock slew: %d pins of %s behind a new buffer at (%.1f, %.1f) um" $count $driver {*}$location]
        incr added
      }
    }
    detailed_placement
    if {$parasitics eq "global_routing"} { global_route -end_incremental }
    estimate_parasitics -$parasitics

    upsize_clock_drivers $limit 3
    if {$parasitics eq "global_routing"} { global_route -start_incremental }
    detailed_placement
    if {$parasitics eq "global_routing"} { global_route -end_incremental }
    estimate_parasitics -$parasitics
  }
  return $added
}

# SLOW PIN LIST
proc report_clock_slew_misses {label limit} {
  lassign $limit sink_limit inner_limit
  if {$inner_limit eq ""} { set inner_limit $sink_limit }
  set loads [clock_network_loads]
  set sinks [clock_sinks $loads]
  set rows {}
  dict for {name pin} $loads {
    set slew [get_property $pin slew_max]
    if {$slew <= [expr {[dict exists $sinks $name] ? $sink_limit : $inner_limit}]} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set driver_name "the port"
    if {[llength $driver]} { set driver_name [get_full_name [get_cells -of_objects $driver]] }
    lappend rows [list $name $slew $driver_name]
  }
  puts "Clock-network pins over $sink_limit ps at a sink or $inner_limit ps inside the tree at SS $label: [llength $rows]"
  foreach row [lsort -real -decreasing -index 1 $rows] {
    lassign $row name slew driver
    puts [format "  %.1f ps at %s, driven by %s" $slew $name $driver]
  }
}

# DRIVER SPLITS
# A driver that is already the largest buffer is split rather than given a
# repeater, so that the level count stays as the tree builder balanced it.
proc split_clock_drivers {limit prefix {inner_only 0} {pairs_var ""}} {
  if {$pairs_var ne ""} {
    upvar 1 $pairs_var pairs
    set pairs {}
  }
  set block [ord::get_db_block]
  set copies 0
  dict for {name slow_pins} [clock_slew_misses $limit] {
    set driver_pin [get_pins -of_objects [get_nets -of_objects [lindex $slow_pins 0]] -filter "direction==output"]
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    if {$driver eq "NULL" || $driver eq ""} { error "clock driver $name not found in the database" }
    if {[string match ${prefix}_* [$driver getName]]} continue
    set master [$driver getMaster]
    set base [lindex [split [$master getName] _] 0]
    if {![string match BUF* $base] || [dict exists $::clock_upsize $base]} continue
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set loads {}
    set sinks 0
    foreach pin [get_pins -of_objects [get_nets -of_objects [lindex $slow_pins 0]] -filter "direction==input"] {
      set passes 0
      foreach cell_output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
        if {[sta::is_clock $cell_output]} { set passes 1 }
      }
      if {!$passes} { incr sinks }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    if {[llength $loads] < 2 || ($inner_only && $sinks)} continue
    set loads [lsort -real -index 1 $loads]
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
    set copy_name ${prefix}_$index
    set copy [odb::dbInst_create $block $master $copy_name]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $net
    foreach entry [lrange $loads [expr {[llength $loads] / 2}] end] {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    puts "Clock slew: $name split, [expr {[llength $loads] - [llength $loads] / 2}] of its [llength $loads] loads behind $copy_name"
    if {$pairs_var ne ""} { dict set pairs $copy_name [$driver getName] }
    incr copies
  }
  return $copies
}

# FAILED SPLITS
# A copy is merged back unless both nets meet their targets, so that its loads
# get a repeater without an extra BUFx24 on the parent net. A copy on its
# driver's site does nothing for a pin that is slow because of its wire (on
# r15, 14 of the 15 copies still needed a repeater in front of a load).
# Parasitics must be estimated after the split.
proc merge_failed_splits {limit pairs} {
  set block [ord::get_db_block]
  set slow {}
  foreach name [dict keys [clock_slew_misses $limit]] {
    dict set slow [[sta::sta_to_db_inst [get_cells $name]] getName] 1
  }
  set merged 0
  dict for {copy_name driver_name} $pairs {
    if {![dict exists $slow $copy_name] && ![dict exists $slow $driver_name]} continue
    set copy [$block findInst $copy_name]
    set driver [$block findInst $driver_name]
    set net [[$copy findITerm Y] getNet]
    set driver_net [[$driver findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $copy} { lappend loads $iterm }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $driver_net
    }
    [$copy findITerm A] disconnect
    [$copy findITerm Y] disconnect
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $net
    puts "Clock slew: $copy_name merged back into $driver_name, its net still over the target"
    incr merged
  }
  return $merged
}

# BUFFER DEPTHS
proc clock_buffer_depths {net} {
  set depths {}
  set queue [list [list $net 1]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [dict exists $depths [$inst getName]]} continue
      dict set depths [$inst getName] $depth
      lappend queue [list $output [expr {$depth + 1}]]
    }
  }
  return $depths
}

# TREE NAMES
# The tree builder names its buffers after the clock net that it balanced
# them on, which follows the level and index (clkbuf_2_0__f_ or delaybuf_3_).
proc clock_tree_name {name} {
  if {![regexp -indices {(clkbuf|delaybuf)_} $name found]} { return $name }
  regsub {^(clkbuf|delaybuf)_(leaf_)?[0-9]+(_[0-9]+)*_+(f_)?} [string range $name [lindex $found 0] end] {} tree
  return $tree
}

# PIN MOVES
# A far slow pin moves to a nearer buffer at the same depth, which keeps its
# number of stages where a repeater would add one. On r15 the
# u_sorter/handoff_clk branch drivers reached leaf buffers up to 96 um away
# that stood beside the branch's other drivers.
proc move_slow_clock_pins {limit {inner_only 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set misses [clock_slew_misses $limit]
  set slow {}
  foreach name [dict keys $misses] {
    dict set slow [[sta::sta_to_db_inst [get_cells $name]] getName] 1
  }
  set sinks [clock_sinks [clock_network_loads]]
  set taken {}
  set depths_by_root {}
  set moved 0
  dict for {name pins} $misses {
    set driver [sta::sta_to_db_inst [get_cells $name]]
    if {![string match BUF* [[$driver getMaster] getName]]} continue

    # ROOT AND DEPTH
    set root_net [[$driver findITerm A] getNet]
    while {1} {
      set upstream ""
      foreach iterm [$root_net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set upstream [$iterm getInst] }
      }
      if {$upstream eq "" || ![string match BUF* [[$upstream getMaster] getName]]} break
      set root_net [[$upstream findITerm A] getNet]
    }
    if {![dict exists $depths_by_root [$root_net getName]]} {
      dict set depths_by_root [$root_net getName] [clock_buffer_depths $root_net]
    }
    set depths [dict get $depths_by_root [$root_net getName]]
    set depth [dict get $depths [$driver getName]]
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y

    # NEARER BUFFERS
    foreach pin $pins {
      set sink [dict exists $sinks [get_full_name $pin]]
      if {$inner_only && $sink} continue
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= 25.0 * $dbu} continue
      set best ""
      set best_distance 0
      # Buffers of another tree are not taken, since the tree builder balanced
      # each tree on its own and added delay buffers between them. A buffer
      # takes at most one moved pin, because a handoff_clk branch driver that
      # took two read 54.1 ps at a leaf input on global routes, over the global
      # route stage's 54 ps listing.
      dict for {other other_depth} $depths {
        if {$other_depth != $depth || $other eq [$driver getName] || [dict exists $slow $other]} continue
        if {[clock_tree_name $other] ne [clock_tree_name [$driver getName]]} continue
        if {[string match clkbuf_slew* $other] || [string match clkbuf_split* $other] || [string match clkbuf_sram* $other]} continue
        if {[dict exists $taken $other]} continue
        set other_output [[$block findInst $other] findITerm Y]
        set drives_sinks 0
        foreach load [[$other_output getNet] getITerms] {
          if {[[$load getMTerm] getIoType] eq "INPUT" && [[[$load getInst] getMaster] isSequential]} { set drives_sinks 1 }
        }
        if {$drives_sinks != $sink} continue
        lassign [$other_output getAvgXY] found other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$best eq "" || $other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq "" || $best_distance > $distance / 2.0} continue
      $iterm disconnect
      $iterm connect [[[$block findInst $best] findITerm Y] getNet]
      dict incr taken $best
      puts [format "Clock slew: %s moved from %s (%.1f um) to %s (%.1f um), depth %d" [get_full_name $pin] $name \
        [expr {$distance / double($dbu)}] $best [expr {$best_distance / double($dbu)}] $depth]
      incr moved
    }
  }
  return $moved
}
