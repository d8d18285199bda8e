# Tiler flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
# Logic in LVT. RVT stays loaded for the cells that the RTL instantiates (clock gates and the clock mux).
set vt L
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set site_name asap7sc7p5t
# SLVT joins at the ECO on the routed block, for the cells of the paths that still miss setup
set slvt_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set slvt_library [file rootname [file tail $slvt_lef]]

# Macros, with typical views only
set macro_names {fakeregfile_128x64 fakeregfile_32x46 fakeram7_2048x39 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $platform_dir/lef/$name.lef
  lappend macro_libs $lib_dir/$name.lib
}

# Standard cell views by corner
proc corner_libs {corner {flavors {LVT RVT}}} {
  global lib_dir
  set tag [dict get {SS SS TT TT FF FF} $corner]
  set libs {}
  foreach flavor $flavors {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }
  return $libs
}

# Synthesis
set synth_corner SS
set synth_period_ps 937.5
# One area mapping pass with &nf, then the kit's buffering and sizing. The stock map -B 0.9 leaves
# about 159,000 cells and the five-pass speed script took over ten minutes at this size.
set abc_script [file normalize [file join [file dirname [info script]] abc_nf.script]]
# The final prefix adders of the five vertex multipliers, the origin negations of setup and the
# write-address adders of the block writer and tail table keep the stock map -B 0.9, because &nf
# folds their trees into ripple chains. Each pattern names nets inside
# one adder, whose inputs must come from flops.
set speed_script $::env(FLOW_HOME)/scripts/abc_area.script
set speed_nets {u_vertex.u_*.gen_prefix* u_setup.gen_negate*.u_negate_origin.* u_primblock.beat_address* u_tail.drain_block* u_primblock.lookup_index* u_primblock.lookup_present* u_setup.gen_origin*.u_adder.*}
set abc_driver BUFx2_ASAP7_75t_$vt
set abc_load_ff 3.898
set tie_high [list TIEHIx1_ASAP7_75t_$vt H]
set tie_low [list TIELOx1_ASAP7_75t_$vt L]
set clock_gate_cell ICGx1_ASAP7_75t_R
set flop_cell DFFHQNx1_ASAP7_75t_$vt
# Keep new logic out of RVT, and flops to the one scan twin with a layout
set dont_use_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_*}

# Floorplan. The outline is fixed at RTL freeze: run 16's core, a 3:2 portrait rectangle sized
# then from the synthesised area at 56% utilization, with whole sites across and a multiple of
# 2.16 um (rows and M4 tracks) up. The die adds 2.16 um on each side: 218.322 x 326.160 um,
# 71,207.9 um2.
set fixed_core_width 214.002
set fixed_core_height 321.840
set target_utilization 0.56
set aspect_height 3.0
set aspect_width 2.0
# Utilization band of the floorplan check on the placed block, and of the floorplan stage's
# estimate from synthesis. On the fixed outline the design with the miss records of the list
# banks reads 58.2% as estimated, about 2.4 points above the RTL of run 16 (55.8% estimated, 51.8%
# placed, 54.9% routed). The bottom catches a design that lost more than 4% of its placed area, for
# which the outline would be set too large. The estimate runs ahead of the layout: run 21 read
# 59.3% estimated and 58.4% routed, and run 23 61.0% estimated and 56.5% after resize. The top is
# 62% so that the speed-mapped adders of the version-class RTL (61.1% estimated) fit.
set utilization_band {0.52 0.62}
set scan_area_per_flop 0.0729
set growth_after_scan 1.15
set macro_halo 2.0
set short_row_limit 14.0
set tap_cell TAPCELL_ASAP7_75t_$vt
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Placement
set place_density 0.62
set max_fanout 24
# Bound the repair after placement, which takes about a quarter of a second an iteration at this size
set place_setup_margin 0
set place_repair_iterations 4000
set fill_cells [lmap name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {string cat $name _ASAP7_75t_ $vt}]

# Scan
set scan_cells {}
foreach flavor {L R} {
  foreach {plain scan} {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3} {
    lappend scan_cells ${plain}_ASAP7_75t_$flavor ${scan}_ASAP7_75t_$flavor
  }
}
# Flops that may stay without scan (a regular expression on the instance name, empty for none)
set non_scan_flops {}
