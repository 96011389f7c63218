# ----------------------------------------------------------------------------
# macros.tcl   Macro placement in the north, middle and south bands
# ----------------------------------------------------------------------------

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set core_x0  [expr {[$core xMin] / double($dbu)}]
set core_y0  [expr {[$core yMin] / double($dbu)}]
set core_x1  [expr {[$core xMax] / double($dbu)}]
set core_y1  [expr {[$core yMax] / double($dbu)}]
set core_w   [expr {$core_x1 - $core_x0}]
set core_h   [expr {$core_y1 - $core_y0}]
set core_cx  [expr {($core_x0 + $core_x1) / 2.0}]

# Macros of one master under one unit, in name order (bank 0 first)
proc find_macros {master unit} {
  set found {}
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] eq $master && [string match "$unit.*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Pins of every macro sit on its west edge, so MY turns them east.
# Origins snap down onto the grid, so a macro against the north or east
# edge keeps a gap narrower than one row or site.
proc put_macro {name x y orientation} {
  set x [expr {floor($x / $::macro_grid_x + 1e-6) * $::macro_grid_x}]
  set y [expr {floor($y / $::macro_grid_y + 1e-6) * $::macro_grid_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  utl::info FLW 10 [format "%-44s %-6s %9.3f %9.3f" $name $orientation $x $y]
}

proc expect_count {names count what} {
  if {[llength $names] != $count} {
    utl::error FLW 11 "expected $count $what macros, found [llength $names]: $names"
  }
}

# ============================================================================
# North band: sequence table at the corners, instruction buffer in a row
# ============================================================================

set sequence_macros [find_macros fakeram_256x64 u_front]
expect_count $sequence_macros 2 "sequence-table"
lassign [macro_size [lindex $sequence_macros 0]] seq_w seq_h
put_macro [lindex $sequence_macros 0] $core_x0 [expr {$core_y1 - $seq_h}] MY
put_macro [lindex $sequence_macros 1] [expr {$core_x1 - $seq_w}] [expr {$core_y1 - $seq_h}] R0

# The west pair faces east and the east pair west, each with its own
# channel, and the decoders sit in the centre gap
set buffer_macros [find_macros fakeregfile_64x64 u_front]
expect_count $buffer_macros 4 "instruction-buffer"
lassign [macro_size [lindex $buffer_macros 0]] buf_w buf_h
set buffer_channel 12.0
set centre_gap     [expr {0.20 * $core_w}]
set buffer_y       [expr {$core_y1 - $buf_h}]
set west_inner     [expr {$core_cx - $centre_gap / 2.0 - $buf_w}]
set east_inner     [expr {$core_cx + $centre_gap / 2.0}]
put_macro [lindex $buffer_macros 0] [expr {$west_inner - $buffer_channel - $buf_w}] $buffer_y MY
put_macro [lindex $buffer_macros 1] $west_inner $buffer_y MY
put_macro [lindex $buffer_macros 2] $east_inner $buffer_y R0
put_macro [lindex $buffer_macros 3] [expr {$east_inner + $buf_w + $buffer_channel}] $buffer_y R0

# ============================================================================
# Middle band: reorder buffer beside rename, north of the fill rows
# ============================================================================

set reorder_macros [find_macros fakeregfile_64x64 u_rename]
expect_count $reorder_macros 2 "reorder-buffer"
set rename_gap [expr {0.24 * $core_w}]
set reorder_y  [expr {$core_y0 + $fill_band_top * $core_h + 4.0}]
if {$reorder_y + $buf_h + 2 * $macro_halo + 4.0 > $buffer_y} {
  utl::error FLW 12 "no room between the fill rows and the instruction buffer for the reorder buffer"
}
put_macro [lindex $reorder_macros 0] [expr {$core_cx - $rename_gap / 2.0 - $buf_w}] $reorder_y MY
put_macro [lindex $reorder_macros 1] [expr {$core_cx + $rename_gap / 2.0}] $reorder_y R0

# ============================================================================
# South band: payload macros on the south edge, engine order west to east
# ============================================================================

# Each queue owns a quarter of the width, its even macro at the west end
# facing east and its odd macro at the east end facing west.  Neighbouring
# queues' macros stand back to back.
set engines {mat vec ld st}
set quarter [expr {$core_w / 4.0}]
proc quarter_edge {index} {
  set x [expr {$::core_x0 + $index * $::quarter}]
  return [expr {round($x / $::macro_grid_x) * $::macro_grid_x}]
}
foreach engine $engines {
  set index [lsearch $engines $engine]
  set payload_macros [find_macros fakeregfile_32x46 u_queue_$engine]
  expect_count $payload_macros 2 "payload ($engine)"
  lassign [macro_size [lindex $payload_macros 0]] pay_w pay_h
  put_macro [lindex $payload_macros 0] [quarter_edge $index] $core_y0 MY
  put_macro [lindex $payload_macros 1] [expr {[quarter_edge [expr {$index + 1}]] - $pay_w}] $core_y0 R0
}
