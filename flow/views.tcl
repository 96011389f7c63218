# ----------------------------------------------------------------------------
# views.tcl   Layout, abstract, netlists and parasitics for hand-off
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/post_place.tcl

set views_db   [stage_file VIEWS_DB $build_dir/6_final.odb]
set views_dir  [stage_file VIEWS_DIR $build_dir/views]

foreach folder {gds lef netlist spef} {
  file mkdir $views_dir/$folder
}

read_corner_views
read_db $views_db
set block [ord::get_db_block]
set stage_start [clock seconds]

# ============================================================================
# GDS
# ============================================================================

# Copied, not linked, so that the folder can be handed on as it stands
set gds_file [file rootname $views_db].gds
if {![file exists $gds_file]} {
  utl::error FLW 170 "no layout $gds_file beside $views_db"
}
file copy -force $gds_file $views_dir/gds/$design_top.gds
file mtime $views_dir/gds/$design_top.gds [clock seconds]

# ============================================================================
# Abstract
# ============================================================================

# Every layer that holds a shape is blocked whole, pins included, so that
# the chip routes over the block on no layer and the abstract stays small
write_abstract_lef -bloat_occupied_layers $views_dir/lef/$design_top.lef

# ============================================================================
# Netlists
# ============================================================================

write_verilog $views_dir/netlist/$design_top.v

set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
    dict set physical_only [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_only] $views_dir/netlist/${design_top}_logic.v
utl::info FLW 171 "netlists written without [dict size $physical_only] physical-only cell types"

# ============================================================================
# Parasitics
# ============================================================================

# The kit's extraction rules have a single corner, so the SS and FF files
# hold the same extraction. Each carries a comment that says so.
set spef_note "// One extraction for every corner: the kit's extraction rules have a single corner."
set extracted $views_dir/spef/extracted.spef
extract_routed_parasitics $extracted
foreach corner {ss ff} {
  set output [open $views_dir/spef/${design_top}_$corner.spef w]
  set input  [open $extracted]
  puts $output $spef_note
  fcopy $input $output
  close $input
  close $output
}
file delete $extracted
utl::info FLW 172 "database views written in [expr {[clock seconds] - $stage_start}] s"
