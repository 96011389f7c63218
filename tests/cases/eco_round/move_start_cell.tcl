# ----------------------------------------------------------------------------
# move_start_cell.tcl   Bad ECO edits: one start cell moved one site
# ----------------------------------------------------------------------------

# The trial patch, then the first placed cell with a free site on its right
# shifted into it, which the round must refuse before any routing
source eco/trial_round/trial_edits.tcl

set block [ord::get_db_block]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set site_width 54
set moved_inst ""
foreach y [lsort -integer [dict keys $rows]] {
  set cells [lsort -integer -index 0 [dict get $rows $y]]
  for {set index 0} {$index < [llength $cells] - 1} {incr index} {
    lassign [lindex $cells $index] x0 x1 inst
    if {[lindex $cells [expr {$index + 1}] 0] - $x1 >= $site_width} {
      set moved_inst $inst
      break
    }
  }
  if {$moved_inst ne ""} {
    break
  }
}
lassign [$moved_inst getLocation] x y
$moved_inst setLocation [expr {$x + $site_width}] $y
utl::info FLW 196 "test damage: [$moved_inst getName] moved one site"
