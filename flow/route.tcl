# ----------------------------------------------------------------------------
# route.tcl   Global route, repair, detailed route
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/post_place.tcl

set input_db   [stage_file ROUTE_INPUT  $build_dir/4_cts.odb]
set global_db  [stage_file GRT_OUTPUT   $build_dir/5_1_grt.odb]
set output_db  [stage_file ROUTE_OUTPUT $build_dir/5_route.odb]
set route_step [stage_file ROUTE_STEP   all]

# A detailed route alone starts from the global route's checkpoint
read_corner_views
read_db [expr {$route_step eq "detail" ? $global_db : $input_db}]
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
apply_dont_use
apply_placement_padding
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_clock_routing_layer}-${max_routing_layer}

# ============================================================================
# Global route
# ============================================================================

if {$route_step in {all global}} {
  set stage_start [clock seconds]

  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set overflow [global_route_logged 5_1_grt_first \
    -congestion_iterations  $grt_congestion_rounds \
    -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt \
    -allow_congestion \
    -verbose]
  utl::info FLW 120 "global route took [expr {[clock seconds] - $stage_start}] s, overflow $overflow"

  # Repair on a congested route would only be routed again into the same
  # congestion, so the stage stops here with its checkpoint
  if {$overflow != 0} {
    write_db $global_db
    utl::error FLW 127 "global route left $overflow overflow; see reports/5_1_grt_first_congestion.txt"
  }

  # Repair on global-route parasitics, then route the changed nets again.
  # A second round repairs what the legalization and the new routes of the
  # first took back (r10: hold -6.0 ps at FF after a repair to +10.0 ps).
  set repair_start [clock seconds]
  estimate_parasitics -global_routing
  report_stage_timing 5_1_grt_before_repair
  for {set round 1} {$round <= $grt_repair_rounds} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin $repair_slew_margin
    if {$grt_repair_passes > 0} {
      repair_timing -setup -setup_margin $grt_setup_margin -max_passes $grt_repair_passes \
        -repair_tns $grt_repair_tns_pct
    }
    repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent $hold_buffer_limit_pct
    legalize_around_clock_tree
    set overflow [global_route_logged 5_1_grt -end_incremental \
      -congestion_report_file $build_dir/reports/5_1_grt_congestion_final.rpt \
      -allow_congestion -verbose]
    estimate_parasitics -global_routing
    set setup_after [worst_path_slack ss max]
    set hold_after  [expr {min([worst_path_slack ss min], [worst_path_slack ff min])}]
    utl::info FLW 128 [format "repair round %d at global route: setup %.1f ps at SS, hold %.1f ps" \
      $round $setup_after $hold_after]
    if {$setup_after >= $grt_setup_margin / 2.0 && $hold_after >= $grt_hold_margin / 2.0} {
      break
    }
  }
  utl::info FLW 121 "repair at global route took [expr {[clock seconds] - $repair_start}] s"

  estimate_parasitics -global_routing
  report_clock_figures 5_1_grt
  report_stage_timing 5_1_grt
  report_figures 5_1_grt
  write_db $global_db
  utl::info FLW 122 "global route stage took [expr {[clock seconds] - $stage_start}] s"
  if {$overflow > 0} {
    utl::error FLW 123 "global route left $overflow overflow; detailed route is not started"
  }
}

# ============================================================================
# Detailed route
# ============================================================================

if {$route_step in {all detail}} {
  set stage_start [clock seconds]
  detailed_route \
    -output_drc      $build_dir/reports/5_route_drc.rpt \
    -droute_end_iter $droute_end_iteration \
    -verbose         1
  utl::info FLW 124 "detailed route took [expr {[clock seconds] - $stage_start}] s"

  # The platform's technology file has no antenna rules, so this finds
  # nothing by construction
  check_antennas -report_file $build_dir/reports/5_route_antenna.rpt

  set violations [drc_marker_count $build_dir/reports/5_route_drc.rpt]
  utl::info FLW 125 "$violations detailed-route violations"
  write_db $output_db

  # Parasitics after the checkpoint, which the extraction would change
  extract_routed_parasitics $build_dir/5_route.spef
  report_clock_figures 5_route
  report_stage_timing 5_route
  report_figures 5_route
  report_clock_slew 5_route $output_db $build_dir/5_route.spef
  if {$violations > 0} {
    utl::error FLW 126 "detailed route left $violations violations"
  }
}
