# ----------------------------------------------------------------------------
# cts.tcl   Clock trees, macro clock taps, timing repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/post_place.tcl

set input_db  [stage_file CTS_INPUT  $build_dir/3_place.odb]
set output_db [stage_file CTS_OUTPUT $build_dir/4_cts.odb]

read_corner_views
read_db $input_db
read_constraints
set_layer_parasitics
apply_dont_use
apply_placement_padding
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_clock_routing_layer}-${max_routing_layer}

# The platform's clock wire estimate is 51 ohm/um; trunks run on M5 at 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set stage_start [clock seconds]

# ============================================================================
# Clock trees
# ============================================================================

# The tree builder puts macros on a tree of their own, which lands their
# pins far from the flops' arrival. Their clock pins are taken off the
# clock net here and tapped from the register tree once it is built.
set macro_clock_nets {}
foreach inst [block_macros] {
  foreach iterm [macro_clock_iterms $inst] {
    lappend macro_clock_nets $inst [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
}
utl::info FLW 100 "[expr {[llength $macro_clock_nets] / 3}] macro clock pins taken off their nets"

# Synthesis maps every clock gate to the smallest RVT gate
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $cts_clock_gate]
  }
}

clock_tree_synthesis \
  -root_buf                    $cts_root_buffer \
  -buf_list                    $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size        $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -balance_levels \
  -repair_clock_nets
utl::info FLW 101 "clock tree synthesis took [expr {[clock seconds] - $stage_start}] s"

foreach clock {core_clk reg_clk} {
  set pin_box [[$block findBTerm $clock] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set pin_y [expr {[$pin_box yMin] / double([$block getDbUnitsPerMicron]) - 3.0}]
  insert_buffer -net $clock -buffer_cell $port_clock_buffer -location [list $pin_x $pin_y] \
    -buffer_name clock_port_$clock -net_name clock_port_$clock
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Wide or slow leaves are regrouped by position; early leaves get a
# delay buffer, and early registers on a branch move down to a leaf
for {set round 1} {$round <= $clock_regroup_rounds} {incr round} {
  set moved 0
  foreach clock {core_clk reg_clk} {
    incr moved [regroup_clock_leaves $clock $clock_leaf_slew_ps $cts_cluster_diameter $clock_leaf_sinks]
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
delay_early_leaves core_clk $clock_early_window_ps $clock_delay_step_ps $clock_delay_buffer \
  $clock_delay_rounds {estimate_parasitics -placement}

# ============================================================================
# Macro clock taps
# ============================================================================

# Each macro gets its own tap, fed from the tree net whose arrival lands
# the pins early by the macro's assumed latency.
# The first choice uses an estimate of the buffer and wire delay; later
# rounds correct it by the arrival measured on the pins.
set tap_start [clock seconds]
set tree_nets [ungated_tree_nets core_clk]
set flop_mean [mean_arrival [register_clock_pins core_clk] ss]
utl::info FLW 102 [format "%d ungated tree nets, mean register arrival %.1f ps at SS" \
  [llength $tree_nets] $flop_mean]

# The tree's levels are 20 to 40 ps apart, so the rounds can settle
# between two choices; each macro keeps the best of its rounds
set tap_delay {}
set tap_best  {}
foreach inst [block_macros] {
  dict set tap_delay [$inst getName] $tap_estimate_ps
  dict set tap_best  [$inst getName] {1e9 {}}
}
for {set round 1} {$round <= $tap_rounds} {incr round} {
  if {$round > 1} {
    set tree_nets [ungated_tree_nets core_clk]
  }
  foreach inst [block_macros] {
    set latency [dict get $macro_clock_latency [[$inst getMaster] getName]]
    hang_macro_clock $inst $tree_nets [expr {$flop_mean - $latency}] [dict get $tap_delay [$inst getName]]
  }
  estimate_parasitics -placement
  set flop_mean [mean_arrival [register_clock_pins core_clk] ss]
  set worst 0.0
  foreach inst [block_macros] {
    set name    [$inst getName]
    set latency [dict get $macro_clock_latency [[$inst getMaster] getName]]
    set target  [expr {$flop_mean - $latency}]
    set arrival [macro_pin_arrival $inst ss]
    set error   [expr {abs($arrival - $target)}]
    dict set tap_delay $name [tap_delay_measured $inst ss]
    if {$error < [lindex [dict get $tap_best $name] 0]} {
      dict set tap_best $name [list $error [lindex [dict get $macro_taps $name] 1]]
    }
    set worst [expr {max($worst, $error)}]
    utl::info FLW 103 [format "round %d %-52s target %6.1f arrival %6.1f" $round $name $target $arrival]
  }
  if {$worst <= $tap_tolerance_ps} {
    break
  }
}
set worst 0.0
dict for {name best} $tap_best {
  lassign $best error choice
  connect_tap $name $choice
  set worst [expr {max($worst, $error)}]
}
estimate_parasitics -placement
utl::info FLW 104 [format "macro taps within %.1f ps after %d rounds, %d s" $worst \
  [expr {min($round, $tap_rounds)}] [expr {[clock seconds] - $tap_start}]]

# ============================================================================
# Constraints against the built tree
# ============================================================================

# Port delays count from the registers' mean arrival, which the SDC finds
# only once the tree exists
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_figures 4_cts_tree

# ============================================================================
# Setup and hold repair
# ============================================================================

set repair_start [clock seconds]
repair_design -slew_margin $repair_slew_margin
if {$cts_repair_passes > 0} {
  repair_timing -setup -setup_margin $cts_setup_margin -max_passes $cts_repair_passes \
    -repair_tns $cts_repair_tns_pct
}
utl::info FLW 105 "setup repair took [expr {[clock seconds] - $repair_start}] s"

set repair_start [clock seconds]
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_limit_pct
utl::info FLW 106 "hold repair took [expr {[clock seconds] - $repair_start}] s"

set place_start [clock seconds]
detailed_placement
check_placement -verbose
utl::info FLW 107 "detailed placement took [expr {[clock seconds] - $place_start}] s"

# ============================================================================
# Checks, reports and checkpoint
# ============================================================================

estimate_parasitics -placement
check_macros
check_supplies
report_clock_figures 4_cts
report_stage_timing 4_cts
report_figures 4_cts
write_db $output_db
report_clock_slew 4_cts $output_db ""
utl::info FLW 108 "cts stage took [expr {[clock seconds] - $stage_start}] s"
