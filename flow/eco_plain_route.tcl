# The ECO route's last resort, in an openroad process of its own with no
# timing graph or parasitics: the wires of the listed nets come off and the
# plain detailed router routes the block, moving other wires as it needs. It
# visits the whole die, so flow/eco.sh runs it under a time limit. The
# database is written only when the router leaves no marker.
#   ECO_IN, ECO_NETS, ECO_OUT  as for flow/eco_route_round.tcl
set build $::env(BUILD)
source [file dirname [info script]]/eco_route.tcl

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set channel [open $::env(ECO_NETS)]
set nets [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel
destroy_wires $block $nets
puts "ECO plain route: [llength $nets] nets without wires, every other wire as routed"

set drc_file $build/eco_plain_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -output_maze $build/eco_plain_maze.log -verbose 1
set markers 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "ECO plain route: $markers markers"
if {$markers} {
  puts "ECO plain route: markers left, see $drc_file; no database written"
  exit 1
}
write_db $::env(ECO_OUT)
