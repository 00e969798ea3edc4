# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# THRESHOLD FLAVOURS
# The first flavour gives the flops, the clock buffers, the taps and the ties.
set vt_flavours {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}

set cell_lefs {}
set cell_layouts {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
  lappend cell_layouts $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_suffix $vt]_220121a.gds
}

# CORNERS
set corner_process {slow SS typical TT fast FF}
set corner_libs {}
foreach {corner process} $corner_process {
  set libs {}
  foreach vt $vt_flavours {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  dict set corner_libs $corner $libs
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# MEMORIES
# The fakeram Liberty is one typical view, read at every corner.
set memory_masters {fakeram7_256x34 fakeram_256x64}

# CELLS
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set feedthrough_buffer {BUFx2_ASAP7_75t_L A Y}

# Hold repair alone may use the smallest delay cell, which gives 90% of a
# BUFx2's delay in 80% of its area. The larger ones overshoot the few ps that
# most scan paths lack, and took more area in all.
set hold_cells {HB1xp67_ASAP7_75t_*}

# Flops without a scan twin are barred, so that every flop can become an SDFH.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFFHQNx2_* DFFHQNx3_* DFFLQN* DHLx* DLLx*
}
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# ROUTING
set signal_bottom_layer M2
set clock_bottom_layer M4
set extraction_rules $platform_dir/rcx_patterns.rules

# STREAM
set layer_map_tech $platform_dir/KLayout/asap7.lyt
