# ----------------------------------------------------------------------------
# settings.tcl   Flow settings of the dispatch unit, by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design and kit
# ============================================================================

set design_top      shikoku_idu
set build_dir       $::env(BUILD_DIR)
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform_dir/lib/NLDM
set lef_dir         $platform_dir/lef
set thread_count    [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set tech_lef        $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_names     {fakeregfile_64x64 fakeram_256x64 fakeregfile_32x46}
set macro_lefs      {}
set macro_libs      {}
foreach macro $macro_names {
  lappend macro_lefs $lef_dir/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# Threshold flavours, in the order of preference for new cells
set vt_tags         {L R SL}
set vt_names        {LVT RVT SLVT}
set slvt_limit_pct  32.0

# Liberty of one corner (SS, TT, FF) for the given flavours
proc corner_libs {corner vts} {
  set files {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Cells that no stage may use: the platform's weak and odd drives, plus
# every flop without a scan twin, so that flops map to DFFHQNx1 only.
# The last four families have pins too close for the router's pin access:
# after r08's second router iteration, 1,191 of the 1,869 M2 end-of-line
# keep-out violations lay in them, at 0.62 a cell for AO221x1, 0.20 for
# AO222x2, 0.19 for AO32x1 and 0.16 for OA222x2, against 0.02 for AO21x1.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* ASYNC_DFF* DHL* DLL*
  DFFHQNx2* DFFHQNx3*
  AO221* AO222* AO32* OA222*
}

# ============================================================================
# Synthesis
# ============================================================================

set synth_corner     SS
set synth_period_ps  1111
set synth_flop_lib   $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set synth_driver     BUFx2_ASAP7_75t_L
set synth_load_ff    3.898
set tie_high         {TIEHIx1_ASAP7_75t_L H}
set tie_low          {TIELOx1_ASAP7_75t_L L}
set synth_buffer     {BUFx2_ASAP7_75t_L A Y}

# ============================================================================
# Floorplan
# ============================================================================

set core_utilization 0.52

# RTL freeze: cell area after the tree, repair and hold cells, which sizes
# the core in place of the netlist's estimate (0 uses the netlist). It is
# the global-route cell area of r05, 10,088.6 um2, plus the growth that
# synthesis gives for the RTL changes after r05 (159.3 um2 of cells and
# 28.0 um2 of scan swap for 383 more flops).
set frozen_cell_area 10275.9
set die_aspect       1.2
set site_name        asap7sc7p5t
set row_height       0.270
set site_width       0.054

# Core offset from the die edge, room for the pins; a multiple of the macro grid
set core_margin      2.160

# Macro origins snap to this grid: sites and M5 tracks in x, M4 tracks in y
set macro_grid_x     0.432
set macro_grid_y     0.048
set macro_halo       2.0

# Tap cells; the rule is 30 um from any cell along each well
set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25

# ============================================================================
# Pins
# ============================================================================

set pin_layers_vertical   {M5 M7}
set pin_layers_horizontal {M4 M6}
set pin_length            0.5

# Fill bus band on the west and east edges, as fractions of the core height
set fill_band_bottom      0.16
set fill_band_top         0.46

# ============================================================================
# Power grid
# ============================================================================

set rail_width       0.018
set m5_strap_width   0.120
set m5_strap_spacing 0.072
set m5_strap_pitch   5.400
# M9 carries the rail current from the feed points at the strap ends and
# needs at least 26.1% of the width per net for 10 mV of drop; M8 only
# spreads it across, and every M8 strap costs a via stack at each M5 strap
set mesh_width       1.600
set mesh_coverage    0.13
set mesh_pitch       [expr {round($mesh_width / $mesh_coverage / 0.080) * 0.080}]
set m9_coverage      0.28
set m9_pitch         [expr {round($mesh_width / $m9_coverage / 0.080) * 0.080}]
set cut_pitch_m6_m7  0.078
set cut_pitch_m8_m9  0.114
# The M5-to-M8 stacks land an M6 pad as tall as their cut array, and the
# deck allows M6 640 nm across (M6.W.2 : Max. vertical width of M6): r08's
# 20-row arrays gave 1,536 nm pads and 199 markers. Eight rows at the
# 78 nm cut pitch make a 600 nm pad.
set stack_max_rows   8

# ============================================================================
# Routing layers
# ============================================================================

set min_routing_layer       M2
set max_routing_layer       M7
set min_clock_routing_layer M4

# Capacitance scale on the platform's layer RC, which only the global-route
# estimate reads. On r10 the extraction gave nets of 5 to 40 fF 6 to 11%
# more capacitance than the global-route estimate (runs/r11_timing_correlation.rst),
# and those run mostly on M4 to M7. With 1.10 there, the estimate of those
# nets came within 3% and the worst path's slack moved from +24.1 to -6.4 ps
# against -21.9 ps extracted; shorter nets are overestimated and stay so.
set layer_cap_scale {
  M4 1.10
  M5 1.10
  M6 1.10
  M7 1.10
}

# ============================================================================
# Placement
# ============================================================================

set place_density               0.62
# Not timing-driven: with it, placement took 46 minutes in r07 against 10
# without, and the repair at global route mends the long nets of r06
set place_timing_driven         0
set place_keep_resize_overflow  0.0
set place_repair_timing         1
# Repair to 35 ps beyond zero, about what the tree and routing cost, because
# area recovery otherwise stretches every deep path back to zero slack.
set place_setup_margin          35
set place_repair_passes         200
set scan_chains_core            8
# Sites added on each side of every cell in global placement, which
# spreads the density, and in each legalization. r08 legalized without
# padding, and M2 end-of-line keep-out was 10,521 of the 30,240 violations
# of its first router iteration. r08's global-route database legalized
# again with one site each side gave 27,174 violations at 80% of that
# iteration against r08's 17,967, so legalization keeps none.
set place_pad_sites             1
set legal_pad_sites             0
