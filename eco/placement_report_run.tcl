# ----------------------------------------------------------------------------
# placement_report_run.tcl   Placement report of an ECO on a saved database
# ----------------------------------------------------------------------------

# PLACE_DB: the database; PLACE_CELLS: a cell list as the round writes it
# (reports/eco_cone_cells.txt, names under '# added'); PLACE_REPORT: the
# report to write; PLACE_LIMIT: the highest density allowed in a bin that
# holds a new cell. Exits non-zero when the report fails.
foreach name {PLACE_DB PLACE_CELLS PLACE_REPORT PLACE_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "placement_report_run: $name is not set"
    exit 1
  }
}
foreach name {PLACE_DB PLACE_CELLS} {
  if {![file exists $::env($name)]} {
    puts stderr "placement_report_run: $::env($name) does not exist"
    exit 1
  }
}
source [file join [file dirname [info script]] placement_report.tcl]
read_db $::env(PLACE_DB)

set names {}
set section ""
set file [open $::env(PLACE_CELLS)]
foreach line [split [read $file] \n] {
  if {[regexp {^# (\w+)} $line -> section]} {
    continue
  }
  # Names hold backslashes and brackets, so the line is split as text
  set fields [split [string trim $line] " "]
  if {$section eq "added" && [lindex $fields 0] ne ""} {
    lappend names [lindex $fields 0]
  }
}
close $file
if {[llength $names] == 0} {
  puts stderr "placement_report_run: no added cells in $::env(PLACE_CELLS)"
  exit 1
}
# PLACE_PLANT_CLUSTER=1 is the self-test: every new cell is moved onto the
# place of the median one, as r17 started every new register of a module
# on one point, and the report must then fail
if {[info exists ::env(PLACE_PLANT_CLUSTER)] && $::env(PLACE_PLANT_CLUSTER) eq "1"} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setLocation $x $y
    }
  }
  puts "placement_report_run: self-test, [llength $xs] new cells moved to one point"
}
if {[::eco_place::report $names $::env(PLACE_REPORT) $::env(PLACE_LIMIT)]} {
  puts stderr "placement_report_run: FAIL, see $::env(PLACE_REPORT)"
  exit 1
}
