set build $::env(BUILD)
set sdc_file $::env(SDC)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set srams {fakeram7_128x64 fakeram_256x128 fakeram7_256x32}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} {set lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_lefs [lmap sram $srams {set lef $platform_dir/lef/$sram.lef}]

# CORNERS
# The kit's Liberty has timing groups on output pins, which OpenSTA reports and skips.
suppress_message STA 1212

# The SRAMs have only a typical view, which serves both corners.
define_corners ss ff
foreach {corner process} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach sram $srams {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$sram.lib
  }
}

# Scan enable stays live in the flow, so that shift paths get hold repair.
set ::scan_enable_free 1
