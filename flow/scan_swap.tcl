set build $::env(BUILD)

read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# FLOP SWAP
# scan_replace fails on ASAP7, so each plain flop is rebuilt as its scan twin
# (DFFHQN to SDFH, DFFLQN to SDFL, same drive and Vt). The reset synchronizers'
# first two stages (DFFASRHQNx1) stay out of the chains: they have no scan twin,
# and a chain must never end on a synchronizer's first stage. Scan inputs stay
# open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} continue
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "no scan twin for $master_name" }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && [$inst getName] ni $kept} { incr left }
}
if {$left} { error "$left flops have no scan twin" }
puts "Swapped $swapped flops to scan flops; kept [llength $kept] synchronizer stages: [join $kept {, }]"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/scan.odb
