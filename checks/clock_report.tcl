source [file dirname [info script]]/../flow/setup.tcl

set database $::env(DB)
set spef $::env(SPEF)
foreach file [list $database $spef] {
  if {![file readable $file]} { error "cannot read $file" }
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
foreach scene {ss ff} {
  read_spef -corner $scene $spef
}

# A register on a port path may sit at most this far from the mean arrival of
# its clock's registers: 5% of the period, and never less than 30 ps.
set limit_pct 5.0
set limit_ps 30.0

proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
      dict set found $clock $scene $side [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  return $found
}

# PORT REGISTERS
set scan_and_clock_ports [get_ports {clk axil_clk rst_n axil_rst_n scan_en scan_mode scan_in[*] scan_out[*]}]
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $scan_and_clock_ports $port] < 0} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $scan_and_clock_ports $port] < 0} { lappend outputs $port }
}
set port_cells [concat \
  [get_fanout -from $inputs -endpoints_only -only_cells] \
  [get_fanin -to $outputs -startpoints_only -only_cells]]
set port_registers {}
foreach cell $port_cells {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} { dict set port_registers [get_full_name $cell] 1 }
}
if {![dict size $port_registers]} { error "found no register on a port path" }

# ARRIVALS AT EVERY REGISTER
# The slack reports also bring the timing graph up to date.
report_worst_slack -max
report_worst_slack -min
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set inst_name [get_full_name $cell]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  dict for {clock scenes} [clock_arrivals $pin] {
    dict for {scene sides} $scenes {
      if {![dict exists $sides min] || ![dict exists $sides max]} {
        error "$inst_name has no early or late arrival of $clock at $scene"
      }
      set middle [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
      dict set arrivals $clock $scene $inst_name $middle
    }
  }
}
if {![dict size $arrivals]} { error "no register has a propagated clock" }

set failed 0
puts [format "%-9s %-3s %8s %8s %8s %8s %8s %8s %6s" clock scene regs mean_ps skew_ps port_regs port_skew worst_off limit]
foreach clock [lsort [dict keys $arrivals]] {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max($limit_ps, $period * $limit_pct / 100.0)}]
  foreach scene {ss ff} {
    if {![dict exists $arrivals $clock $scene]} { error "no arrival of $clock at $scene" }
    set times [dict get $arrivals $clock $scene]
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]

    set port_values {}
    set worst_name ""
    set worst_off 0.0
    dict for {name time} $times {
      if {![dict exists $port_registers $name]} continue
      lappend port_values $time
      set off [expr {abs($time - $mean)}]
      if {$off >= $worst_off} {
        set worst_off $off
        set worst_name $name
      }
    }
    if {![llength $port_values]} {
      puts [format "%-9s %-3s %8d %8.1f %8.1f %8d %8s %8s %6.1f" $clock $scene [llength $values] $mean $skew 0 - - $limit]
      continue
    }
    set port_skew [expr {[tcl::mathfunc::max {*}$port_values] - [tcl::mathfunc::min {*}$port_values]}]
    puts [format "%-9s %-3s %8d %8.1f %8.1f %8d %8.1f %8.1f %6.1f" $clock $scene [llength $values] \
      $mean $skew [llength $port_values] $port_skew $worst_off $limit]
    if {$worst_off > $limit} {
      puts "  $worst_name is [format %.1f $worst_off] ps from the mean of $clock at $scene"
      set failed 1
    }
  }
}

if {$failed} {
  puts "clock_report: FAIL"
  exit 1
}
puts "clock_report: PASS"
