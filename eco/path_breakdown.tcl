# ----------------------------------------------------------------------------
# path_breakdown.tcl   Levels, cell and wire delay of the worst path at SS
# ----------------------------------------------------------------------------

# PATH_DB: a routed database; PATH_SPEF: its extracted parasitics (SS);
# PATH_TO: a pin pattern of the endpoints; PATH_REPORT: the report. Writes
# the worst setup path at SS to those endpoints with every input pin, and
# sums it: logic levels, cell delay (output pin rows, the launch flop's
# clock-to-output included), wire delay (input pin rows), clock and setup
# terms. A path that cannot be found or parsed is an error.
source flow/common.tcl
source flow/post_place.tcl

foreach name {PATH_DB PATH_SPEF PATH_TO PATH_REPORT} {
  if {[stage_file $name ""] eq ""} {
    utl::error FLW 400 "$name is not set"
  }
}
foreach name {PATH_DB PATH_SPEF} {
  if {![file exists $::env($name)]} {
    utl::error FLW 401 "$::env($name) does not exist"
  }
}
read_corner_views
read_db $::env(PATH_DB)
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
read_spef -corner ss $::env(PATH_SPEF)

set pins [get_pins -quiet $::env(PATH_TO)]
if {[llength $pins] == 0} {
  utl::error FLW 402 "no pin matches $::env(PATH_TO)"
}
set raw [file rootname $::env(PATH_REPORT)].path.txt
report_checks -path_delay max -scenes ss -to $pins -fields {input_pin slew cap fanout} -digits 1 > $raw
set file [open $raw]
set lines [split [read $file] \n]
close $file

# Rows between the clock edge and 'data arrival time': a row with an
# output pin of a cell (Y, QN, Q...) is a cell arc, an input pin a wire
set in_data 0
set levels 0
set cell 0.0
set wire 0.0
set launch ""
set clock_in 0.0
set rows 0
foreach line $lines {
  if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay time]} {
    set clock_in $delay
    set in_data 1
    continue
  }
  if {!$in_data} {
    continue
  }
  if {[regexp {data arrival time} $line]} {
    break
  }
  # Columns: fanout cap slew delay time edge pin (cell); fanout and cap only on outputs
  if {![regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin master]} {
    continue
  }
  incr rows
  set pin_name [lindex [split $pin /] end]
  if {$pin_name in {CLK}} {
    set launch $pin
    set wire [expr {$wire + $delay}]
    continue
  }
  if {$pin_name in {Y QN Q CON SN}} {
    set cell [expr {$cell + $delay}]
    if {$pin_name in {Y CON SN}} {
      incr levels
    }
  } else {
    set wire [expr {$wire + $delay}]
  }
}
set slack ""
foreach line $lines {
  if {[regexp {^\s+(-?[\d.]+)\s+slack} $line -> slack]} {
    break
  }
}
if {$rows == 0 || $slack eq ""} {
  utl::error FLW 403 "no path parsed from $raw"
}
set report [open $::env(PATH_REPORT) w]
puts $report [format "%-34s %s" endpoints $::env(PATH_TO)]
puts $report [format "%-34s %s" launch_clock_pin $launch]
puts $report [format "%-34s %d" logic_levels $levels]
puts $report [format "%-34s %.1f" cell_delay_ps $cell]
puts $report [format "%-34s %.1f" wire_delay_ps $wire]
puts $report [format "%-34s %.1f" launch_clock_latency_ps $clock_in]
puts $report [format "%-34s %s" slack_ps $slack]
puts $report "path with every pin: $raw"
close $report
set file [open $::env(PATH_REPORT)]
puts [read $file]
close $file
