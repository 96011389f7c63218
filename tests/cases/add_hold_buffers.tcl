# ----------------------------------------------------------------------------
# add_hold_buffers.tcl   Database with hold buffers over the area limit
# ----------------------------------------------------------------------------

# Deliberate test damage for the cell share check: unconnected delay cells
# named as repair_timing -hold names its buffers are added until they hold
# 12% of the standard-cell area.
# Usage: HOLD_IN=DB.odb HOLD_OUT=DB.odb openroad -no_init -no_splash -exit tests/cases/add_hold_buffers.tcl

read_db $::env(HOLD_IN)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
if {$master eq "NULL"} {
  puts "no HB4xp67_ASAP7_75t_R master"
  exit 1
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isBlock] && [$cell getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
  }
}
set buffer_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

# Added area a over the new total (cell_area + a) reaches 12%
set count [expr {int(ceil(0.12 * $cell_area / (0.88 * $buffer_area)))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master "hold[expr {900000 + $index}]"
}
puts "damaged: $count HB4xp67 cells named hold<number> added"

write_db $::env(HOLD_OUT)
