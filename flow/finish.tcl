# ----------------------------------------------------------------------------
# finish.tcl   Fill, final database, netlist, GDS and picture
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/post_place.tcl

set input_db   [stage_file FINISH_INPUT $build_dir/5_3_eco.odb]
set final_base [stage_file FINISH_OUTPUT $build_dir/6_final]

read_corner_views
read_db $input_db
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
set stage_start [clock seconds]

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only; decaps carry M1 that can break spacing to routed
# wires. The one-site filler closes every gap, and taps stay in place.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# ============================================================================
# Final views
# ============================================================================

# A net named as an instance makes the netlist illegal Verilog
set instance_names {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set instance_names [$inst getName] 1
}
set clashes {}
foreach net [[ord::get_db_block] getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes] > 0} {
  utl::error FLW 143 "[llength $clashes] nets named as instances: [lrange $clashes 0 9]"
}

# Database and DEF are written before extraction, which drops the
# router's patches
write_db  $final_base.odb
write_def $final_base.def

set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [lsearch $physical_only [$master getName]] < 0} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells $physical_only $final_base.v
utl::info FLW 140 "final views written in [expr {[clock seconds] - $stage_start}] s"

# ============================================================================
# GDS and picture
# ============================================================================

# The fake macros have no layout, so they stay empty cells in the stream
set stream_start [clock seconds]
exec klayout -zz -r scripts/stream_gds.py \
  -rd def_file=$final_base.def \
  -rd gds_file=$final_base.gds \
  -rd top_cell=$design_top \
  -rd empty_cells=fake.* \
  >@ stdout 2>@ stderr
exec python3 scripts/layout_picture.py $final_base.def $final_base.png >@ stdout 2>@ stderr
utl::info FLW 141 "GDS and picture took [expr {[clock seconds] - $stream_start}] s"

# ============================================================================
# Final timing on extracted parasitics
# ============================================================================

extract_routed_parasitics $final_base.spef
report_clock_figures 6_final
report_stage_timing 6_final
report_figures 6_final
report_clock_slew 6_final $final_base.odb $final_base.spef
utl::info FLW 142 "finish stage took [expr {[clock seconds] - $stage_start}] s"
