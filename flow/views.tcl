set build $::env(BUILD)
set sdc_file $::env(SDC)
set corner $::env(VIEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set process [dict get {ss SS ff FF} $corner]

# ONE CORNER
# Each Liberty view is written in a session of its own. With both corners
# loaded, the fast view takes the slow corner's clock-to-output delays and
# hides hold misses at the chip top.
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach sram {fakeram7_128x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

read_db $build/final.odb
read_spef $build/final.spef

# CONSTRAINTS
# write_timing_model folds an input's driving cell into every arc, so the
# views are written from a copy of the SDC without it. The chip top applies
# its own drivers.
set source [open $sdc_file]
set text [read $source]
close $source
set view_sdc $build/views_$corner.sdc
set copy [open $view_sdc w]
puts $copy [regsub -all -line {^set_driving_cell .*$} $text {}]
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc

# The model counts from the clock ports, so source latency stays out of it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dvf_$corner $build/dvf_$corner.lib
puts "Wrote $build/dvf_$corner.lib"

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/dvf.lef
  puts "Wrote $build/dvf.lef"
}
