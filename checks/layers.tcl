set database $::env(DB)
set top_signal_layer M7
if {![file readable $database]} { error "cannot read $database" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$database holds no design" }
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

proc level_of {layer} {
  if {[$layer getType] eq "CUT"} { return [[$layer getUpperLayer] getRoutingLevel] }
  return [$layer getRoutingLevel]
}

# SIGNAL WIRES
# Every shape of every signal net: routed wires, special wires and pins.
set wired_nets 0
set offenders {}
set highest 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired_nets
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        lappend layers [$decoder getLayer]
      }
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        lappend layers [[$decoder getTechVia] getTopLayer]
      }
      if {$opcode == $odb::dbWireDecoder_VIA} {
        lappend layers [[$decoder getVia] getTopLayer]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lappend layers [$via getTopLayer]
      } else {
        lappend layers [$box getTechLayer]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend layers [$box getTechLayer] }
    }
  }
  foreach layer [lsort -unique $layers] {
    set level [level_of $layer]
    set highest [expr {max($highest, $level)}]
    if {$level > $top_level} { lappend offenders "[$net getName] on [$layer getName]" }
  }
}
if {!$wired_nets} { error "no signal net in $database is routed" }

set highest_name [[$tech findRoutingLayer $highest] getName]
puts "layers: $wired_nets routed signal nets, highest layer used $highest_name (limit $top_signal_layer)"
foreach line [lrange $offenders 0 19] { puts "  above the limit: $line" }
if {[llength $offenders]} {
  puts "layers: FAIL ([llength $offenders] nets)"
  exit 1
}
puts "layers: PASS"
