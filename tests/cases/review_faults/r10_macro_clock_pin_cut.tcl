# ----------------------------------------------------------------------------
# r10_macro_clock_pin_cut.tcl   Register-file write clock left off the clock
# ----------------------------------------------------------------------------

# Planted fault of review row R10 for the skew and insertion report: the
# wclk pin of the first reorder-buffer macro is disconnected, so that one of
# the 30 macro clock pins has no clock.
# Usage: DAMAGE_IN=DB.odb DAMAGE_OUT=DB.odb openroad -no_init -no_splash -exit THIS

read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

set victim ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match u_rename* [$inst getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  puts "no reorder-buffer macro to damage"
  exit 1
}
set iterm [$victim findITerm wclk]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  puts "[$victim getName] has no connected wclk pin"
  exit 1
}

# Cut
set net [$iterm getNet]
$iterm disconnect
puts "damaged: [$victim getName]/wclk disconnected from [$net getName]"

write_db $::env(DAMAGE_OUT)
