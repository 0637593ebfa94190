set database $::env(DB)
set limit 32
if {![file readable $database]} { error "cannot read $database" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$database holds no design" }

set flops 0
set worst_name ""
set worst_count -1
set over {}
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
    set sinks [llength [$net getBTerms]]
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} { incr sinks }
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$sinks > $worst_count} {
      set worst_count $sinks
      set worst_name $name
    }
    if {$sinks > $limit} { lappend over "$name $sinks" }
  }
}
if {!$flops} { error "no flops in $database" }

puts "flop_fanout: $flops flops, worst $worst_name drives $worst_count sinks (limit $limit)"
foreach line $over { puts "  over the limit: $line" }
if {[llength $over]} {
  puts "flop_fanout: FAIL"
  exit 1
}
puts "flop_fanout: PASS"
