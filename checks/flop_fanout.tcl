set limit 32

# A synthesized netlist can be counted before placement, without slack.
if {[info exists ::env(NETLIST)]} {
  set database $::env(NETLIST)
  if {![file readable $database]} { error "cannot read $database" }
  source [file dirname [info script]]/../flow/setup.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_verilog $database
  link_design dvf
  set ::env(SPEF) ""
} else {
  set database $::env(DB)
  if {![file readable $database]} { error "cannot read $database" }
}

# Slack is reported when the layout's parasitics are given.
set timed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$timed} {
  if {![file readable $::env(SPEF)]} { error "cannot read $::env(SPEF)" }
  source [file dirname [info script]]/../flow/setup.tcl
}
if {![info exists ::env(NETLIST)]} { read_db $database }
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$database holds no design" }
set dbu [$block getDbUnitsPerMicron]
if {$timed} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  foreach scene {ss ff} {
    read_spef -corner $scene $::env(SPEF)
  }
  read_sdc $sdc_file
}

# SINKS THROUGH BUFFERS
# Repair and hold fixing put buffers and inverters between a register and its
# loads, so the sinks are counted through them. Clock pins are not loads of a
# data net, and any other cell ends the walk.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB[0-9]|CKINV)} [$master getName]]
}

proc sinks_of {net} {
  set sinks {}
  set ports [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      set output ""
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { set output [$term getNet] }
      }
      if {$output eq "" || $output eq "NULL"} {
        lappend sinks $iterm
        continue
      }
      lassign [sinks_of $output] inner inner_ports
      lappend sinks {*}$inner
      incr ports $inner_ports
      continue
    }
    lappend sinks $iterm
  }
  return [list $sinks $ports]
}

# Slack at SS is read from the output's own paths, because the pin property
# gives the worst of both corners. A pin with no constrained path gets "-".
proc ss_slack {pin} {
  set worst ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ ss } [$path tag]]} continue
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      $paths finish
    }
  }
  if {$worst eq ""} { return - }
  return [format %.1f $worst]
}

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

set flops 0
set worst_name ""
set worst_count -1
set over {}
set counts {}
set tabled [expr {[info exists ::env(FANOUT_TABLE)] && $timed}]
if {$tabled} { sta::find_requireds }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  # Clock gates drive their branch of the tree, not data.
  if {[string match ICG* [$master getName]]} continue
  incr flops
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [sinks_of $net] sinks ports
    set count [expr {[llength $sinks] + $ports}]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slack -
    if {$tabled} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} { error "cannot find pin $name in the timing graph" }
      set slack [ss_slack $pin]
    }
    lappend counts [list $name $count $slack]
    if {$count > $worst_count} {
      set worst_count $count
      set worst_name $name
    }
    if {$count > $limit} { lappend over [list $name $count $sinks $ports $iterm] }
  }
}
if {!$flops} { error "no flops in $database" }

puts "flop_fanout: $flops flops, worst $worst_name drives $worst_count sinks through buffers (limit $limit)"

# OVER THE LIMIT
# Each line gives the loads' bounding box and their units, to show where a
# copy of the register would serve.
foreach entry [lsort -integer -decreasing -index 1 $over] {
  lassign $entry name count sinks ports iterm
  set units {}
  set x0 {} ; set y0 {} ; set x1 {} ; set y1 {}
  foreach sink $sinks {
    set load [$sink getInst]
    dict incr units [join [lrange [split [$load getName] /] 0 1] /]
    lassign [$sink getAvgXY] found x y
    if {!$found} { lassign [$load getLocation] x y }
    set x0 [expr {$x0 eq "" ? $x : min($x0, $x)}]
    set y0 [expr {$y0 eq "" ? $y : min($y0, $y)}]
    set x1 [expr {$x1 eq "" ? $x : max($x1, $x)}]
    set y1 [expr {$y1 eq "" ? $y : max($y1, $y)}]
  }
  set slack ""
  if {$timed} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "cannot find pin $name in the timing graph" }
    set slack [format " worst slack %.1f ps" [get_property $pin slack_max]]
  }
  puts [format "  over the limit: %s %d sinks (%d ports), loads in (%s, %s) to (%s, %s) um,%s" \
    $name $count $ports [um $x0] [um $y0] [um $x1] [um $y1] $slack]
  dict for {unit number} $units {
    puts "    $number in $unit"
  }
}

if {[info exists ::env(FANOUT_TABLE)]} {
  set table [open $::env(FANOUT_TABLE) w]
  puts $table "register\tsinks\tslack_ps"
  foreach entry [lsort -integer -decreasing -index 1 $counts] {
    puts $table [join $entry \t]
  }
  close $table
}

if {[llength $over]} {
  puts "flop_fanout: FAIL, [llength $over] flops over $limit sinks"
  exit 1
}
puts "flop_fanout: PASS"
