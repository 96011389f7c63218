# ----------------------------------------------------------------------------
# r11_rob_macro_in_fill_rows.tcl   Reorder-buffer macro moved into fill rows
# ----------------------------------------------------------------------------

# Planted fault of review row R11 for the floorplan check: the first
# reorder-buffer macro is moved 10 um south, so that its lower edge lies
# inside the fill-bus rows.
# Usage: DAMAGE_IN=DB.odb DAMAGE_OUT=DB.odb openroad -no_init -no_splash -exit THIS

set shift_um 10.0

read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set victim ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match u_rename* [$inst getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  puts "no reorder-buffer macro to move"
  exit 1
}

# Move
lassign [$victim getLocation] x y
set status [$victim getPlacementStatus]
$victim setPlacementStatus PLACED
$victim setLocation $x [expr {$y - round($shift_um * $dbu)}]
$victim setPlacementStatus $status
puts [format "damaged: %s moved from y %.3f to %.3f um" [$victim getName] \
  [expr {$y / double($dbu)}] [expr {($y - round($shift_um * $dbu)) / double($dbu)}]]

write_db $::env(DAMAGE_OUT)
