# Tiler flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set site_name asap7sc7p5t

# Macros, with typical views only
set macro_names {fakeregfile_128x64 fakeregfile_32x46 fakeram7_2048x39 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $platform_dir/lef/$name.lef
  lappend macro_libs $lib_dir/$name.lib
}

# Standard cell views by corner
proc corner_libs {corner} {
  global lib_dir
  set tag [dict get {SS SS TT TT FF FF} $corner]
  return [list \
    $lib_dir/asap7sc7p5t_AO_RVT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_RVT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_RVT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib]
}

# Synthesis
set synth_corner SS
set synth_period_ps 937.5
# One mapping pass with buffering and sizing: the five-pass speed script took over ten minutes at this size
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_driver BUFx2_ASAP7_75t_R
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set clock_gate_cell ICGx1_ASAP7_75t_R
set flop_cell DFFHQNx1_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R}

# Floorplan
set target_utilization 0.56
set aspect_height 3.0
set aspect_width 2.0
set scan_area_per_flop 0.0729
set growth_after_scan 1.15
set macro_halo 2.0
set short_row_limit 14.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Placement
set place_density 0.62
set max_fanout 24
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# Scan
set scan_cells {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R DFFLQNx2_ASAP7_75t_R SDFLx2_ASAP7_75t_R DFFLQNx3_ASAP7_75t_R SDFLx3_ASAP7_75t_R}
# Flops that may stay without scan (a regular expression on the instance name, empty for none)
set non_scan_flops {}
