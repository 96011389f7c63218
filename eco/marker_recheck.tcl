# ----------------------------------------------------------------------------
# marker_recheck.tcl   The router's checker, afresh, in boxes of a database
# ----------------------------------------------------------------------------

# Run by eco/eco_round.tcl in a session of its own, once on the routed
# result of the round and once on its start database, when the detailed
# route ends with markers. RECHECK_DB: the database; RECHECK_BOXES: a file
# of boxes in um, one 'x0 y0 x1 y1' a line; RECHECK_OUT: the markers found,
# one a line as 'type|layer|x0 y0 x1 y1|sources' (sources sorted), boxes
# that overlap giving a marker once. RECHECK_PLANT, for the self-test, names
# an instance that is moved one site to the right before the check, onto
# its neighbour's pins and wires. Every box must be checked; a missing
# input or a failed check stops the session with an error.

source flow/common.tcl
source flow/post_place.tcl

foreach name {RECHECK_DB RECHECK_BOXES RECHECK_OUT} {
  if {[stage_file $name ""] eq ""} {
    utl::error FLW 410 "$name is not set"
  }
}
foreach name {RECHECK_DB RECHECK_BOXES} {
  if {![file exists $::env($name)]} {
    utl::error FLW 411 "$::env($name) does not exist"
  }
}

read_db $::env(RECHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_clock_routing_layer}-${max_routing_layer}

set plant [stage_file RECHECK_PLANT ""]
if {$plant ne ""} {
  set inst [$block findInst $plant]
  if {$inst eq "NULL"} {
    utl::error FLW 412 "RECHECK_PLANT names $plant, which does not exist"
  }
  set site [[lindex [$block getRows] 0] getSite]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [$site getWidth]}] $y
  utl::warn FLW 413 "self-test: $plant moved one site to the right"
}

set boxes {}
set file [open $::env(RECHECK_BOXES)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 4} {
    lappend boxes $line
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 414 "unparsed box line '$line' in $::env(RECHECK_BOXES)"
  }
}
close $file
if {[llength $boxes] == 0} {
  utl::error FLW 415 "no box in $::env(RECHECK_BOXES)"
}

set found [dict create]
set index 0
set scratch [file rootname $::env(RECHECK_OUT)]_box.rpt
foreach box $boxes {
  incr index
  lassign $box x0 y0 x1 y1
  file delete $scratch
  drt::check_drc -box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]] \
    -output_file $scratch -marker_name recheck_$index
  if {![file exists $scratch]} {
    utl::error FLW 416 "the check of box $index ($box) wrote no report"
  }
  set file [open $scratch]
  set text [read $file]
  close $file
  set count 0
  foreach {whole type sources bx0 by0 bx1 by1 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    dict set found "$type|$layer|$bx0 $by0 $bx1 $by1|[join [lsort [split [string trim $sources]]] { }]" 1
    incr count
  }
  set listed [regexp -all {violation type:} $text]
  if {$listed != $count} {
    utl::error FLW 417 "box $index: $listed markers in the report, $count parsed"
  }
}
set file [open $::env(RECHECK_OUT) w]
foreach key [lsort [dict keys $found]] {
  puts $file $key
}
close $file
utl::info FLW 418 "[llength $boxes] boxes checked, [dict size $found] markers in $::env(RECHECK_OUT)"
