set database $::env(DB)
set limit_pct 25.0
if {![file readable $database]} { error "cannot read $database" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$database holds no design" }

# Fill, decap and tap cells carry no logic and are left out of the count.
set counts {L 0 R 0 SL 0 SRAM 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
    error "cannot tell the threshold flavour of $name ([$inst getName])"
  }
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} { error "no standard cells in $database" }

set shares {}
dict for {flavour count} $counts {
  if {!$count} continue
  lappend shares [format "%s %d (%.1f%%)" ${flavour}VT $count [expr {100.0 * $count / $total}]]
}
set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
puts "vt_mix: $total cells, [join $shares {, }]; SLVT limit $limit_pct%"
if {$slvt_pct > $limit_pct} {
  puts "vt_mix: FAIL"
  exit 1
}
puts "vt_mix: PASS"
