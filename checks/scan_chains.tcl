set database $::env(DB)
set chain_file $::env(CHAINS)
foreach file [list $database $chain_file] {
  if {![file readable $file]} { error "cannot read $file" }
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$database holds no design" }

# CHAIN LIST
set chains {}
set chain_clock {}
set handle [open $chain_file]
set header [gets $handle]
if {$header ne "chain\tclock\tposition\tinstance"} { error "$chain_file: unexpected header '$header'" }
set line_number 1
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 0]]
      || ![string is integer -strict [lindex $fields 2]]} {
    error "$chain_file:$line_number: cannot read '$line'"
  }
  lassign $fields chain clock position name
  if {[dict exists $chains $chain]} {
    set expected [llength [dict get $chains $chain]]
  } else {
    set expected 0
  }
  if {$position != $expected} { error "$chain_file:$line_number: position $position, expected $expected" }
  dict lappend chains $chain $name
  dict set chain_clock $chain $clock
}
close $handle
if {![dict size $chains]} { error "$chain_file lists no chain" }

# NETLIST TRACING
# A signal may pass buffers, inverters and hold cells on its way.
proc single_input {inst} {
  if {[[$inst getMaster] isSequential]} { return "" }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  if {[llength $inputs] == 1 && $outputs == 1} { return [lindex $inputs 0] }
  return ""
}

# The instance output or input port that drives an input pin, and the
# inverters passed on the way.
proc source_of {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list none $inversions] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port:[$bterm getName] $inversions] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return [list none $inversions] }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set next [single_input $inst]
    if {$next eq ""} { return [list [$inst getName]/[[$driver getMTerm] getName] $inversions] }
    if {[string match INV* $master_name]} { incr inversions }
    set iterm $next
  }
  error "tracing from [[$iterm getInst] getName] went deeper than 64 cells"
}

# The output ports that an output pin reaches through buffers and inverters.
proc ports_reached {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      if {[single_input $inst] eq ""} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# DESIGN FLOPS
set scan_flops {}
set clear_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} { dict set scan_flops [$inst getName] $inst }
  if {[string match DFFASRHQN* $master_name]} { lappend clear_flops $inst }
}
if {![dict size $scan_flops]} { error "no scan flops in $database" }

# The plain stages behind the flops with a clear, which may not end a chain.
set data_source {}
dict for {name inst} $scan_flops {
  dict set data_source $name [lindex [source_of [$inst findITerm D]] 0]
}
set synchronizer_stages {}
set frontier [lmap inst $clear_flops { $inst getName }]
for {set stage 0} {$stage < 2} {incr stage} {
  set drivers [lmap name $frontier { set pin $name/QN }]
  set frontier {}
  dict for {name source} $data_source {
    if {$source in $drivers} { lappend frontier $name }
  }
  lappend synchronizer_stages {*}$frontier
}

# CHECKS
set errors {}
set seen {}
dict for {chain members} $chains {
  set clock [dict get $chain_clock $chain]
  set previous "port:scan_in\[$chain\]"
  foreach name $members {
    if {![dict exists $scan_flops $name]} {
      lappend errors "chain $chain: $name is no scan flop of the design"
      continue
    }
    if {[dict exists $seen $name]} {
      lappend errors "chain $chain: $name is already in chain [dict get $seen $name]"
    }
    dict set seen $name $chain
    set inst [dict get $scan_flops $name]

    lassign [source_of [$inst findITerm CLK]] root
    if {$root ne "port:$clock"} { lappend errors "chain $chain: $name is clocked from $root, not $clock" }
    lassign [source_of [$inst findITerm SE]] enable
    if {$enable ne "port:scan_en"} { lappend errors "chain $chain: the scan enable of $name comes from $enable" }
    lassign [source_of [$inst findITerm SI]] scan_source
    if {$scan_source ne $previous} { lappend errors "chain $chain: $name shifts from $scan_source, not $previous" }
    set previous "$name/QN"
  }
  set last [lindex $members end]
  if {$last in $synchronizer_stages} { lappend errors "chain $chain ends on the synchronizer stage $last" }
  if {[dict exists $scan_flops $last]} {
    set reached [ports_reached [[dict get $scan_flops $last] findITerm QN]]
    if {"scan_out\[$chain\]" ni $reached} { lappend errors "chain $chain: $last does not reach scan_out\[$chain\]" }
  }
}
dict for {name inst} $scan_flops {
  if {![dict exists $seen $name]} { lappend errors "$name is in no chain" }
}
foreach inst $clear_flops {
  if {[dict exists $seen [$inst getName]]} { lappend errors "[$inst getName] has a clear and is in a chain" }
}

set lengths [lmap {chain members} $chains { llength $members }]
puts "scan_chains: [dict size $chains] chains, [dict size $scan_flops] scan flops, lengths [join $lengths { }],\
  [llength $clear_flops] flops with a clear left out, [llength $synchronizer_stages] synchronizer stages"
foreach error [lrange $errors 0 19] { puts "  $error" }
if {[llength $errors] > 20} { puts "  ... [expr {[llength $errors] - 20}] more" }
if {[llength $errors]} {
  puts "scan_chains: FAIL"
  exit 1
}
puts "scan_chains: PASS"
