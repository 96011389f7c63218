# ----------------------------------------------------------------------------
# damage_floorplan.tcl   Placed database with a mirrored macro and moved pin
# ----------------------------------------------------------------------------

# Deliberate test damage for the floorplan check's self-test: one payload
# macro is turned to MX and fill_out_data[5] is raised by 2.16 um.

read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Mirrored macro
set victim ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  puts "no payload macro to damage"
  exit 1
}
set status [$victim getPlacementStatus]
$victim setPlacementStatus PLACED
$victim setOrient MX
$victim setPlacementStatus $status
puts "damaged: [$victim getName] turned to MX"

# Moved fill pin
set bterm [$block findBTerm {fill_out_data[5]}]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {round(2.16 * $dbu)}]
set x0 [$box xMin]
set y0 [expr {[$box yMin] + $shift}]
set x1 [$box xMax]
set y1 [expr {[$box yMax] + $shift}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
puts "damaged: fill_out_data\[5\] raised by 2.16 um"

write_db $::env(DAMAGE_OUT)
