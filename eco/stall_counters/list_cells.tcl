# ----------------------------------------------------------------------------
# list_cells.tcl   Instance and master names of the start database
# ----------------------------------------------------------------------------

set input_db $::env(ECO_START)
set listing  $::env(ECO_CELL_LIST)

read_db $input_db
set file [open $listing w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
utl::info ECO 1 "[llength [[ord::get_db_block] getInsts]] instances listed in $listing"
