source [file dirname [info script]]/setup.tcl

read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# PARASITICS
# Without a SPEF the database's own global-route guides give the estimate
# that the global route stage repaired to.
if {[info exists ::env(SPEF)]} {
  foreach scene {ss ff} {
    read_spef -corner $scene $::env(SPEF)
  }
} else {
  estimate_parasitics -global_routing
}
read_sdc $sdc_file

# ENDPOINTS AT SS
set slack_window 150.0
set paths [find_timing_paths -path_delay max -corner ss -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $slack_window]
if {![llength $paths]} { error "no setup endpoint within $slack_window ps" }
set channel [open $::env(OUT) w]
puts $channel "endpoint\tslack_ps"
foreach path $paths {
  puts $channel [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $channel
puts [format "%d endpoints within %.0f ps written to %s" [llength $paths] $slack_window $::env(OUT)]
