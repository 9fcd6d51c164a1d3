# hzc flow settings by stage

# design and kit
# The level names the build: hzc is release 1.0's block at 1.1 GHz,
# hzc_1200 the 1.2 GHz speed grade of release 1.1's function. A level other
# than hzc has its own build folder and its own mode SDCs in a folder of
# constraints/ named after it.
set design hzc
set level hzc
if {[info exists ::env(HZC_LEVEL)]} {
  set level $::env(HZC_LEVEL)
}
if {$level ni {hzc hzc_1200}} {
  error "config: unknown level $level"
}
set build_dir build/$level
if {[info exists ::env(HZC_BUILD_DIR)]} {
  set build_dir $::env(HZC_BUILD_DIR)
}
set sdc_dir [expr {$level eq "hzc" ? "constraints" : "constraints/$level"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram_256x64}

# cell flavors, base first
set flavors {L SL}
set cell_lefs {}
foreach flavor $flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# Liberty by corner
# The fakeram views are typical only, so the same file serves both corners.
foreach {corner tag} {slow SS fast FF} {
  set libs($corner) {}
  foreach vt {LVT SLVT} {
    lappend libs($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend libs($corner) $lib_dir/$master.lib
  }
}

# synthesis
# ABC maps to LVT only. SLVT comes in later through timing repair, which
# the floorplan check holds to 25% of the cells.
set synth_libs [lsearch -all -inline $libs(slow) *_LVT_*]
set synth_seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# The target is the level's core clock period.
set synth_period_ps [dict get {hzc 909 hzc_1200 833} $level]
# Flops without a scan twin stay out, so every flop maps to DFFHQN.
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}
set synth_keep_modules {hzc_sync hzc_reset_sync}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}

# floorplan
# The L is a W x 0.75W box less a northeast notch of 0.4W by 0.375W.
set die_width 225.0
set die_height [expr {0.75 * $die_width}]
set notch_width [expr {0.4 * $die_width}]
set notch_height [expr {0.375 * $die_width}]
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set channel_width 20.0
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set utilization_target 52.0
set utilization_tolerance 0.5
set utilization_ceiling 70.0

# pins
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set pin_depth 0.5

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m8_width 1.6
set m9_width 1.6
set top_pitch 10.8
set sram_m5_width 0.216
set sram_m5_pitch 2.16

# scan
set scan_chains_core 7
set sync_first_stage {*.stage1*}

# placement
set place_density 0.62
# repair_design derives a wire limit of about 12 um from this kit's RC and
# strings a buffer every 12 um on long nets. At 100 um the slew and
# capacitance limits still hold, with a sixth of the buffers.
set max_wire_length 100
set signal_layers {M2 M7}
# SLVT stays out until timing repair after the clock tree, except in the
# speed grade's setup repair at the end of placement.
set place_dont_use [concat $synth_dont_use *_SL]
set place_setup_repair [expr {$level ne "hzc"}]
set place_repair_utilization 75

# clock tree
# flow/clock.tcl builds the tree by hand: a spine between the survivor row
# and the bank row, ribs up the channels at most rib_pitch apart, taps every
# tap_pitch along each rib, and below each tap leaf and branch buffers by
# recursive bisection, each limited to a number of loads within a span (um)
# and driven by the named buffer. Every clock cell has threshold clock_vt
# from the start. Taps that run early get buffers of balance_step ps until
# they meet the latest, and SRAM taps are aimed sram_lead ps earlier. The
# repair after the tree keeps setup_margin_ps and hold_margin_ps, and hold
# buffers stop at utilization_ceiling (floorplan section).
set clock_vt SL
set rib_pitch 25.0
# rib_repeaters puts a repeater halfway up the north part of each rib that
# reaches the north edge (flow/clock.tcl), which keeps every tree pin under
# the 50 ps clock slew limit. The grade keeps its released tree without
# them, which is over the limit at four pins: with them its routed block
# missed setup at SS by 12.6 ps.
set rib_repeaters [expr {$level eq "hzc"}]
set tap_pitch 20.0
set leaf_limits {20 12 BUFx8}
set branch_limits {8 35 BUFx16f}
set balance_step 22.0
set sram_lead 20.0
set setup_margin_ps 5
set hold_margin_ps 10

# routing
# Margins of the repair at global route against the extracted routed block
# (run 101 lost up to 5 ps of setup and read slews up to 30% higher).
set route_slew_margin 25
set route_cap_margin 10
set route_setup_margin 15
set eco_slew_margin 10
# The ECO's setup repair works on the extracted block, so its margin is
# what sign-off keeps. At 5 ps it found nothing to repair and the block
# closed at +7.9 ps (run 111), thinner than run 106; at 20 ps it swapped
# the threshold of 20 cells on the stage-3 forwarding paths, added two
# buffers and reached +21.1 ps after routing (run 112).
set eco_setup_margin 20
# Repair brings SLVT cells, and the filler needs cells of each threshold.
set fill_cells {}
foreach flavour {L SL} {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${fill}_ASAP7_75t_$flavour
  }
}
