# CLOCK-NETWORK SLEW
# The SDCs hold every pin of the clock network to 60 ps of slew at every
# corner, the inputs of buffers and clock gates as well as the register and
# SRAM clock pins. The tree stage and the ECO repair the slow corner, where
# the same pins read about 10% more than at typical.
#
# Sourced by flow/cts.tcl, flow/groute.tcl and flow/eco.tcl after the design
# and its parasitics are loaded.

# One size step up for each clock driver that the tree or synthesis uses. The
# step keeps the cell's threshold flavour.
set ::clock_upsize {
  BUFx2 BUFx3 BUFx3 BUFx4 BUFx4 BUFx5 BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx8
  BUFx8 BUFx10 BUFx10 BUFx12 BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24
  ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5
}

# Every input pin of the clock network: the walk starts at each clock's source
# port and goes on through every cell whose output carries the clock, so the
# pins of buffers, clock gates, registers and SRAMs all count.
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

# The clock pins of registers, clock gates' latches aside, and SRAMs: the
# loads whose cell passes no clock on. Sign-off judges these.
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

# The input pins of the clock network over the limit, grouped by the cell
# that drives their net. Buffer and clock-gate inputs count as well as sinks.
# A limit of two numbers holds the sinks to the first and the inner pins to
# the second.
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

# Upsizes the driver of each net with a pin over the limit, one step a round,
# and returns the number of cells resized. Estimating the parasitics between
# rounds left the timer reading the slews of before the edits for the rest of
# the session (r09), so that is only done where asked for.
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

# Prints the worst slew at the sinks and over the whole clock network at each
# loaded corner.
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

# Pins that upsizing leaves slow are grouped in squares of 15 um, and each
# group gets a BUFx12 of its own, in up to three rounds. A group within 25 um
# of its driver gets the buffer at its centre. A farther group is slow because
# of the wire to it, so its buffer stands halfway along that wire and the next
# round splits what is left. On global routes every round is routed
# incrementally. Returns the number of buffers added.
proc buffer_slow_clock_pins {limit {parasitics placement}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set misses [clock_slew_misses $limit]
    if {![dict size $misses]} break
    if {$parasitics eq "global_routing"} { global_route -start_incremental }
    dict for {driver pins} $misses {
      set net [get_nets -of_objects [lindex $pins 0]]
      set driver_pin [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction==output"]]
      lassign [$driver_pin getAvgXY] found driver_x driver_y
      set driver_x [expr {$driver_x / double($dbu)}]
      set driver_y [expr {$driver_y / double($dbu)}]
      set groups {}
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} { error "clock pin [get_full_name $pin] not found in the database" }
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        dict lappend groups "[expr {int($x / 15.0)}] [expr {int($y / 15.0)}]" [list $pin $x $y]
      }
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

# Lists every pin of the clock network over the limit at SS, worst first, with
# the cell or port that drives it.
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

# A net whose driver is already the largest buffer is split. A copy of the
# driver on the same input net takes the half of its loads that lies farther
# from it, so each net carries half the pins and the level count stays as the
# tree builder balanced it. With inner_only set, only nets that drive buffers
# and clock gates are split; leaf nets keep their repeaters. The copy starts on
# the driver's site, to be legalized beside it. Returns the number of copies.
proc split_clock_drivers {limit prefix {inner_only 0}} {
  set block [ord::get_db_block]
  set copies 0
  dict for {name slow_pins} [clock_slew_misses $limit] {
    set driver_pin [get_pins -of_objects [get_nets -of_objects [lindex $slow_pins 0]] -filter "direction==output"]
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    if {$driver eq "NULL" || $driver eq ""} { error "clock driver $name not found in the database" }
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
    incr copies
  }
  return $copies
}
