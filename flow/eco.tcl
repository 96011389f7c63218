# ----------------------------------------------------------------------------
# eco.tcl   Timing ECO on the routed database
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/post_place.tcl

set input_db  [stage_file ECO_INPUT  $build_dir/5_route.odb]
set output_db [stage_file ECO_OUTPUT $build_dir/5_3_eco.odb]

read_corner_views
read_db $input_db
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
apply_dont_use
apply_placement_padding
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_clock_routing_layer}-${max_routing_layer}

set block [ord::get_db_block]
set stage_start [clock seconds]

# ============================================================================
# Timing on the routed wires
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing 5_3_eco_before

# Placement of every instance before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ============================================================================
# Repair
# ============================================================================

# Only new and resized cells may move in the legalization
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_repair_passes \
  -repair_tns $eco_repair_tns_pct
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_limit_pct

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
utl::info FLW 150 "[llength $changed] new or resized instances"

# Wires of every net on a new, resized or moved instance are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation] \
        && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 151 "[dict size $touched] nets routed again"
# The restored guides of a routed database read as congested, which the
# detailed router resolves (r10: GRT-0116 on 92 rerouted nets)
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/5_3_eco_congestion.rpt

# ============================================================================
# Detailed route of the touched nets
# ============================================================================

detailed_route \
  -output_drc      $build_dir/reports/5_3_eco_drc.rpt \
  -droute_end_iter $droute_end_iteration \
  -verbose         1
set violations [drc_marker_count $build_dir/reports/5_3_eco_drc.rpt]
utl::info FLW 152 "$violations detailed-route violations after the ECO"
write_db $output_db

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_figures 5_3_eco
report_stage_timing 5_3_eco
report_figures 5_3_eco
utl::info FLW 153 "eco stage took [expr {[clock seconds] - $stage_start}] s"
if {$violations > 0} {
  utl::error FLW 154 "the ECO's detailed route left $violations violations"
}
