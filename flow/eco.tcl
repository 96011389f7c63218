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

proc eco_misses {} {
  list [worst_path_slack ss max] \
    [expr {min([worst_path_slack ss min], [worst_path_slack ff min])}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

proc wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# ============================================================================
# Timing on the routed wires
# ============================================================================

extract_routed_parasitics $build_dir/5_3_eco_before.spef
report_stage_timing 5_3_eco_before
lassign [eco_misses] setup hold slews caps
utl::info FLW 155 [format "before the ECO: setup %.1f ps at SS, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup $hold $slews $caps]

if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0} {
  file copy -force $input_db $output_db
  utl::info FLW 156 "nothing to repair; the routed database is the ECO's output"
  report_clock_figures 5_3_eco
  report_stage_timing 5_3_eco
  report_figures 5_3_eco
  exit
}

# ============================================================================
# Repair
# ============================================================================

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set wired_before [wired_nets]

repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_repair_passes \
  -repair_tns $eco_repair_tns_pct
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_limit_pct

# Only new and resized cells may move in the legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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

# ============================================================================
# Wires of the changed nets
# ============================================================================

# Every net on a new, resized or moved instance loses its wires. The global
# router is left out: its incremental pass on a database read from disk
# unroutes every net it marks dirty without a message, and on r10 it took
# thousands of nets' wires away (3.2 million violations in the detailed
# route). The nets that the repair creates or splits carry guides of their
# own, which the check below confirms.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation] \
        && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set touched [$net getName] $net
    }
  }
}
set unguided {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided $name
  }
}
set wired [wired_nets]
utl::info FLW 151 "[dict size $touched] nets routed again; $wired of $wired_before nets keep their wires"
if {[llength $unguided] > 0} {
  utl::error FLW 157 "[llength $unguided] changed nets have no route guides, for example [lindex $unguided 0]"
}
if {$wired_before - $wired > [dict size $touched]} {
  utl::error FLW 158 "[expr {$wired_before - $wired}] nets lost their wires for [dict size $touched] changed"
}

# ============================================================================
# Detailed route of the changed nets
# ============================================================================

# Nets that keep their wires are left alone in the router's first
# iterations, so only the changed nets and their neighbours are routed
detailed_route \
  -output_drc      $build_dir/reports/5_3_eco_drc.rpt \
  -droute_end_iter $droute_end_iteration \
  -verbose         1
set violations [drc_marker_count $build_dir/reports/5_3_eco_drc.rpt]
utl::info FLW 152 "$violations detailed-route violations after the ECO"
write_db $output_db

extract_routed_parasitics $build_dir/5_3_eco.spef
lassign [eco_misses] setup hold slews caps
utl::info FLW 159 [format "after the ECO: setup %.1f ps at SS, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup $hold $slews $caps]
report_clock_figures 5_3_eco
report_stage_timing 5_3_eco
report_figures 5_3_eco
utl::info FLW 153 "eco stage took [expr {[clock seconds] - $stage_start}] s"
if {$violations > 0} {
  utl::error FLW 154 "the ECO's detailed route left $violations violations"
}
