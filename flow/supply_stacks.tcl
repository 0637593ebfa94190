# SUPPLY VIA STACKS
# pdngen joins the M6 straps to the M9 straps with stacks as wide as an M9
# strap (1.6 um), and their M7 pads break the kit deck's largest M7 width
# (M7.W.2, 0.64 um across). Each stack's V6 and V7 arrays are narrowed here,
# cuts dropped from both ends, until their M7 pads are at most 0.544 um across,
# the widest M7 width that the technology LEF lists. Only supply metal gets
# smaller, so no signal wire comes closer to anything.
proc narrow_supply_stacks {block {limit_um 0.544}} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($limit_um * $dbu)}]
  set replaced {}
  foreach via [$block getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    set layers [list [[$params getBottomLayer] getName] [[$params getTopLayer] getName]]
    if {$layers ni {{M6 M7} {M7 M8}}} continue
    if {[$params getNumCutCols] < 2} continue
    # The M7 pad of this array: its top enclosure for V6, its bottom one for V7.
    if {[lindex $layers 0] eq "M6"} {
      set enclosure [$params getXTopEnclosure]
    } else {
      set enclosure [$params getXBottomEnclosure]
    }
    set cut [$params getXCutSize]
    set spacing [$params getXCutSpacing]
    set cols [$params getNumCutCols]
    # Cuts may overlap (V6 is a bar), so the spacing can be negative.
    set width [expr {$cols * $cut + ($cols - 1) * $spacing + 2 * $enclosure}]
    if {$width <= $limit} continue
    while {$cols > 1 && $width > $limit} {
      incr cols -1
      set width [expr {$cols * $cut + ($cols - 1) * $spacing + 2 * $enclosure}]
    }
    if {$width > $limit} {
      error "[$via getName]: even one column of cuts is wider than $limit_um um on M7"
    }
    $params setNumCutCols $cols
    set name "[$via getName]_narrow"
    set narrow [$block findVia $name]
    if {$narrow eq "NULL"} {
      set narrow [odb::dbVia_create $block $name]
      if {[$via getViaGenerateRule] ne "NULL"} {
        $narrow setViaGenerateRule [$via getViaGenerateRule]
      }
      $narrow setViaParams $params
    }
    dict set replaced [$via getName] $narrow
  }

  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      set stale {}
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || ![dict exists $replaced [$via getName]]} continue
        lappend stale [list $sbox [dict get $replaced [$via getName]] {*}[$sbox getViaXY] [$sbox getWireShapeType]]
      }
      foreach entry $stale {
        lassign $entry sbox narrow x y shape
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $narrow $x $y $shape
        incr count
      }
    }
  }
  puts "Narrowed $count supply vias of [dict size $replaced] kinds to M7 pads of at most $limit_um um"
  return $count
}
