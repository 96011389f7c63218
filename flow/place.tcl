# ----------------------------------------------------------------------------
# place.tcl   Global placement, scan stitching, repair, detailed placement
# ----------------------------------------------------------------------------

source flow/common.tcl
read_views
read_db $build_dir/2_floorplan.odb
read_constraints
set_layer_parasitics
apply_dont_use
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_clock_routing_layer}-${max_routing_layer}

# ============================================================================
# Global placement
# ============================================================================

# The timing-driven mode rebuffers the whole design at each reweighting,
# about 15 minutes at this size, so by default the placer optimizes wire
# length and congestion, and timing is repaired after the chains are stitched
set stage_start [clock seconds]
set placer_options [list -routability_driven -density $place_density -pad_left $place_pad_sites -pad_right $place_pad_sites]
if {$place_timing_driven} {
  lappend placer_options -timing_driven -keep_resize_below_overflow $place_keep_resize_overflow
}
global_placement {*}$placer_options
utl::info FLW 60 "global placement took [expr {[clock seconds] - $stage_start}] s"

# ============================================================================
# Scan chains
# ============================================================================

source flow/scan_stitch.tcl

# ============================================================================
# Electrical repair and legal placement
# ============================================================================

set stage_start [clock seconds]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
utl::info FLW 61 "repair_design took [expr {[clock seconds] - $stage_start}] s"

# Setup repair before legalization, so the placed slack is near the final
if {$place_repair_timing} {
  set stage_start [clock seconds]
  repair_timing -setup -setup_margin $place_setup_margin -max_passes $place_repair_passes
  utl::info FLW 63 "repair_timing took [expr {[clock seconds] - $stage_start}] s"
}

set stage_start [clock seconds]
apply_placement_padding
detailed_placement
optimize_mirroring
check_placement -verbose
utl::info FLW 62 "detailed placement took [expr {[clock seconds] - $stage_start}] s"

# ============================================================================
# Checks, reports and checkpoint
# ============================================================================

estimate_parasitics -placement
check_macros
check_supplies
check_constrained

report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/3_place_setup_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/3_place_setup_paths.txt
report_tns > $build_dir/reports/3_place_tns.txt
report_figures 3_place
write_db $build_dir/3_place.odb
