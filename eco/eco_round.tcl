# ----------------------------------------------------------------------------
# eco_round.tcl   One ECO round on a routed database
# ----------------------------------------------------------------------------

proc eco_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 170 "$name is not set"
  }
  return $::env($name)
}

# The thread count is pinned by the caller, never the flow's default
eco_setting THREADS

source flow/common.tcl
source flow/post_place.tcl
source eco/placement_report.tcl

set input_db   [eco_setting ECO_INPUT]
set edit_file  [eco_setting ECO_EDITS]
set output_db  [eco_setting ECO_OUTPUT]
set report_dir [eco_setting ECO_REPORTS]
foreach file [list $input_db $edit_file] {
  if {![file exists $file]} {
    utl::error FLW 171 "missing $file"
  }
}
file mkdir $report_dir [file dirname $output_db]
file delete $output_db
set round_start [clock seconds]

proc step_done {step start} {
  utl::info FLW 172 [format "%-28s %6d s" $step [expr {[clock seconds] - $start}]]
}

# ============================================================================
# Session, as the main route stage sets it up
# ============================================================================

# Layers, adjustments, padding and barred cells are those of flow/route.tcl,
# because pin access and guides computed under other settings no longer
# match the routed wires of the cells around the patch
read_corner_views
read_db $input_db
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
apply_dont_use
apply_placement_padding
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_clock_routing_layer}-${max_routing_layer}
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics from an earlier extraction, for edits that need timing
if {[info exists env(ECO_SPEF)] && $env(ECO_SPEF) ne ""} {
  foreach corner $corner_names {
    read_spef -corner $corner $env(ECO_SPEF)
  }
}

set block [ord::get_db_block]

# ============================================================================
# Input checks
# ============================================================================

# The round starts from the routed database before fill, with guides
set fill_count  0
set wired_nets  0
set guided_nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_count
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided_nets
  }
}
if {$fill_count > 0} {
  utl::error FLW 173 "$input_db holds $fill_count fill cells; the round reads the routed database before fill"
}
if {$wired_nets == 0 || $guided_nets == 0} {
  utl::error FLW 174 "$input_db has $wired_nets routed and $guided_nets guided nets; it is not a routed database"
}
utl::info FLW 175 "$wired_nets routed nets, $guided_nets with guides"

# Place, orientation and status of every start cell
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# ============================================================================
# Edits
# ============================================================================

set step_start [clock seconds]
global_route -start_incremental

set ::eco_dirty_nets {}
set ::eco_new_insts  {}
source $edit_file

set new_insts [dict create]
foreach name $::eco_new_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 176 "the edits name a new instance $name that does not exist"
  }
  dict set new_insts $name $inst
}
step_done "edits" $step_start

# ============================================================================
# Legalization with every start cell locked
# ============================================================================

set step_start [clock seconds]
foreach inst [$block getInsts] {
  if {![dict exists $new_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && ![dict exists $new_insts $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
  }
}

set moved   {}
set removed {}
dict for {name record} $start_cells {
  if {[dict exists $new_insts $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  lassign $record location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
set report [open $report_dir/eco_cells.txt w]
puts $report [format "%-24s %8d" "start_cells"   [dict size $start_cells]]
puts $report [format "%-24s %8d" "new_or_resized" [dict size $new_insts]]
puts $report [format "%-24s %8d" "removed"       [llength $removed]]
puts $report [format "%-24s %8d" "start_cells_moved" [llength $moved]]
dict for {name inst} $new_insts {
  lassign [$inst getLocation] x y
  puts $report [format "new  %-40s %-24s %9.3f %9.3f" $name [[$inst getMaster] getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
foreach name $moved {
  puts $report "moved $name"
}
close $report
if {[llength $moved] > 0} {
  utl::error FLW 177 "[llength $moved] start cells are not where they started, for example [lrange $moved 0 4]"
}
check_placement -verbose
utl::info FLW 178 "[dict size $new_insts] new or resized cells legalized, no start cell moved"
step_done "legalization" $step_start

# ============================================================================
# Wires of the dirty nets
# ============================================================================

# Every signal net on a new or resized cell is dirty as well as the nets
# that the edits name
set dirty_nets [dict create]
foreach name $::eco_dirty_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 179 "the edits name a dirty net $name that does not exist"
  }
  dict set dirty_nets $name $net
}
dict for {name inst} $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty_nets [$net getName] $net
    }
  }
}

# The incremental global route gives new guides to the dirty nets, and the
# detailed router routes only nets without wires, so a dirty net that kept
# its old wire would keep a route that misses its new pins
proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
set destroyed [destroy_wires [dict values $dirty_nets]]
utl::info FLW 180 "[dict size $dirty_nets] dirty nets, $destroyed wires destroyed"

# ============================================================================
# Incremental global route
# ============================================================================

set step_start [clock seconds]
tee -variable grt_log [list global_route -end_incremental \
  -congestion_report_file $report_dir/eco_congestion.rpt -verbose]
set rerouted_global -1
set overflow -1
foreach line [split $grt_log \n] {
  regexp {GRT-0009\]\s+rerouting (\d+) nets} $line -> rerouted_global
  regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow
}
if {$overflow < 0} {
  utl::error FLW 181 "the incremental global route printed no congestion total"
}
if {$overflow > 0} {
  utl::error FLW 182 "the incremental global route left $overflow overflow (see $report_dir/eco_congestion.rpt)"
}
utl::info FLW 183 "incremental global route: $rerouted_global nets rerouted, no overflow"
step_done "incremental global route" $step_start

# ============================================================================
# Judgement before the detailed route
# ============================================================================

# Every path through a new cell at SS on the global-route estimate keeps
# the margin that release 1.0 kept between that estimate and the sign-off
# figure (run record r11: 40 ps), so that the detailed route starts only
# where timing is nearly met. The new cells' placement report was written
# by the edits.
set new_cell_margin_ps [stage_file ECO_NEW_CELL_MARGIN_PS 40.0]
estimate_parasitics -global_routing
set worst_new [::eco_place::new_cell_slack [dict keys $new_insts] $report_dir/eco_new_cell_paths_grt.txt]
utl::info FLW 195 [format "worst setup slack at SS through a new cell on the global-route estimate: %.1f ps (margin %.1f ps)" \
  $worst_new $new_cell_margin_ps]
if {[stage_file ECO_STOP_AFTER ""] eq "global_route"} {
  write_db [file rootname $output_db]_grt.odb
  utl::info FLW 196 "ECO_STOP_AFTER=global_route: stopped before the detailed route, [file rootname $output_db]_grt.odb written"
  exit 0
}
if {$worst_new < $new_cell_margin_ps} {
  write_db [file rootname $output_db]_grt.odb
  utl::error FLW 197 [format "a path through a new cell reads %.1f ps at SS on the global-route estimate, under the %.1f ps margin (see %s)" \
    $worst_new $new_cell_margin_ps $report_dir/eco_new_cell_paths_grt.txt]
}

# ============================================================================
# Detailed route in a window
# ============================================================================

proc nets_without_wires {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names [$net getName]
    }
  }
  return $names
}

set routed_names [nets_without_wires]
set report [open $report_dir/eco_nets_routed.txt w]
puts $report [join $routed_names \n]
close $report
utl::info FLW 184 "[llength $routed_names] nets without wires go to the detailed router"

# ECO_ROUTE=window routes the nets in a scratch session from the DEF, where
# only the nets with wiring near the patch keep their wires, and copies the
# changed wires back; a detailed route of the whole routed block builds its
# first iteration over the whole die (the trial's six nets took 26.5 GB at
# 20% of that iteration). ECO_ROUTE=inplace runs the router on the whole
# block in this session, as the main route stage does, so the router checks
# every new wire against every wire it meets (r16: three corner-spacing
# markers against wires held as special shapes in the window).
set route_mode [stage_file ECO_ROUTE window]
if {$route_mode ni {window inplace}} {
  utl::error FLW 191 "ECO_ROUTE is $route_mode, not window or inplace"
}

if {$route_mode eq "inplace"} {
  # A pin that finds no access point stops the router (DRT-1231). Its net
  # loses its wire too and the route starts again, at most five times; the
  # pins are on wired nets that a later iteration rips up near a violation,
  # for which the router has found no access points (stall ECO: two pins in
  # the third iteration of the first attempt).
  set step_start [clock seconds]
  set route_log $report_dir/eco_route_inplace.log
  file delete $route_log
  set retried_nets {}
  for {set attempt 1} {1} {incr attempt} {
    set route_output ""
    set status [catch {
      tee -variable route_output [list detailed_route \
        -output_drc      $report_dir/eco_route_drc.rpt \
        -droute_end_iter $droute_end_iteration \
        -verbose         1]
    } message]
    set file [open $route_log a]
    puts $file $route_output
    puts $file $message
    close $file
    if {$status == 0} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} "$route_output\n$message"]
    if {[llength $pins] == 0 || $attempt >= 5} {
      utl::error FLW 192 "detailed route failed on attempt $attempt: $message"
    }
    set nets {}
    foreach {whole pin} $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set pin_name  [string range $pin [expr {[string last / $pin] + 1}] end]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
        utl::error FLW 193 "no net at $pin, which has no access point"
      }
      lappend nets [[$inst findITerm $pin_name] getNet]
    }
    set destroyed [destroy_wires $nets]
    lappend retried_nets {*}[lmap net $nets {$net getName}]
    utl::warn FLW 194 "detailed route attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access; $destroyed more wires destroyed"
  }
  step_done "detailed route" $step_start
  write_db [file rootname $output_db]_routed.odb
  set window_log $route_log
} else {
  # A detailed route of the whole routed block skips every net with wires
  # and still builds its first iteration over the whole die: the trial's six
  # nets took 26.5 GB at 20% of that iteration. The nets are routed instead
  # in a scratch session from the DEF, where only the nets with wiring near
  # the patch keep their wires, and the changed wires are copied back.

  # Held wiring around the guides of the nets to route, and the core of that
  # window whose nets the router may move, in um
  set window_margin_um      [stage_file ECO_WINDOW_MARGIN 10.0]
  set window_core_margin_um [stage_file ECO_WINDOW_CORE_MARGIN 1.0]

  set step_start [clock seconds]
  set work_base [file rootname $output_db]_patched
  write_db     $work_base.odb
  write_def    $work_base.def
  write_guides $work_base.guide
  set window_log $report_dir/eco_route_window.log
  file delete $window_log
  set status [catch {
    exec env \
      WINDOW_LEFS=[join [concat $tech_lef $cell_lefs $macro_lefs]] \
      WINDOW_DEF=$work_base.def \
      WINDOW_GUIDES=$work_base.guide \
      WINDOW_NETS=$report_dir/eco_nets_routed.txt \
      WINDOW_TARGET=$work_base.odb \
      WINDOW_OUTPUT=[file rootname $output_db]_routed.odb \
      WINDOW_REPORTS=$report_dir \
      WINDOW_MARGIN_UM=$window_margin_um \
      WINDOW_CORE_MARGIN_UM=$window_core_margin_um \
      WINDOW_SIGNAL_LAYERS=${min_routing_layer}-${max_routing_layer} \
      WINDOW_CLOCK_LAYERS=${min_clock_routing_layer}-${max_routing_layer} \
      DROUTE_END_ITER=$droute_end_iteration \
      THREADS=$thread_count \
      openroad -python -no_init -no_splash -exit -threads $thread_count eco/route_window.py \
      >@ stdout 2>@ stderr
  } message]
  if {$status != 0} {
    utl::error FLW 185 "window route failed: $message"
  }
  step_done "detailed route" $step_start
}

# ============================================================================
# Violations and checkpoint
# ============================================================================

# Violations after each router iteration, from the router's own log
set file [open $window_log]
set iteration ""
set iterations {}
set violations -1
foreach line [split [read $file] \n] {
  if {[regexp {Start (\d+)\S* .*iteration} $line -> iteration]} {
    continue
  }
  if {[regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> count]} {
    lappend iterations $iteration $count
    set violations $count
  }
}
close $file
set report [open $report_dir/eco_route_iterations.txt w]
puts $report [format "%-10s %12s" iteration violations]
foreach {iteration count} $iterations {
  puts $report [format "%-10s %12d" $iteration $count]
}
close $report
if {$violations < 0} {
  utl::error FLW 188 "no violation count in $window_log"
}

# No extraction runs in the round, since it drops the router's patches.
#
# The router's last report can hold markers that are not in the wiring the
# round writes. r17's best database, whose round ended with 586 router
# markers, passed the sign-off routing check (no marker), the DRC deck and
# LVS (no short) on the same wires. In r18 the router kept 537 markers from
# its fifth iteration to its last without change; its checker run afresh on
# the written database, in the 103 squares of 10 um that held them, found
# 456 markers, of which 442 lie alike in release 1.0's start database,
# which signed off clean (run record r18). The round therefore classifies
# the markers by type and layer (eco_marker_classes.txt) and, in place,
# goes on with them: the sign-off routing, DRC and LVS checks of the
# finished database decide, and a release needs all three clean.
# ECO_RECHECK=1 adds the fresh check in those squares on the result and on
# the start, about 18 minutes, and stops the round on a marker of the
# result that the start does not hold (eco_marker_recheck.txt).
proc classify_markers {report_dir} {
  set text [read [set file [open $report_dir/eco_route_drc.rpt]]]
  close $file
  set squares [dict create]
  set classes [dict create]
  set total 0
  foreach {whole type x0 y0 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: [^\n]*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \([-\d.]+, [-\d.]+\) on Layer (\S+)} $text] {
    dict incr squares "[expr {int(floor($x0 / 10.0))}] [expr {int(floor($y0 / 10.0))}]"
    dict incr classes "$type on $layer"
    incr total
  }
  if {$total != [regexp -all {violation type:} $text]} {
    utl::error FLW 200 "router report: [regexp -all {violation type:} $text] markers, $total parsed"
  }
  set file [open $report_dir/eco_marker_classes.txt w]
  puts $file [format "%-44s %6d" "router markers after the last iteration" $total]
  foreach class [lsort [dict keys $classes]] {
    puts $file [format "  %-42s %6d" $class [dict get $classes $class]]
  }
  puts $file [format "%-44s %6d" "10 um squares that hold them" [dict size $squares]]
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $squares]
  foreach {square count} [lrange $ranked 0 19] {
    lassign $square i j
    puts $file [format "  square at %3d, %3d um %6d" [expr {10 * $i}] [expr {10 * $j}] $count]
  }
  close $file
  set file [open $report_dir/eco_marker_boxes.txt w]
  foreach square [dict keys $squares] {
    lassign $square i j
    puts $file [format "%.3f %.3f %.3f %.3f" [expr {10.0 * $i - 1}] [expr {10.0 * $j - 1}] \
      [expr {10.0 * $i + 11}] [expr {10.0 * $j + 11}]]
  }
  close $file
  puts [read [set file [open $report_dir/eco_marker_classes.txt]]]
  close $file
  return $total
}

proc recheck_markers {report_dir routed_db start_db} {
  set boxes_file $report_dir/eco_marker_boxes.txt
  foreach {name db} [list result $routed_db start $start_db] {
    if {[catch {
      exec env RECHECK_DB=$db RECHECK_BOXES=$boxes_file RECHECK_OUT=$report_dir/eco_recheck_$name.txt \
        BUILD_DIR=$::build_dir openroad -no_init -no_splash -exit -threads 4 \
        -log $report_dir/eco_recheck_$name.log eco/marker_recheck.tcl >@ stdout 2>@ stderr
    } message]} {
      utl::error FLW 201 "the fresh check of the $name failed: $message"
    }
  }
  set lists [dict create]
  foreach name {result start} {
    set lines {}
    foreach line [split [read [set file [open $report_dir/eco_recheck_$name.txt]]] \n] {
      if {$line ne ""} {
        lappend lines $line
      }
    }
    close $file
    dict set lists $name $lines
  }
  set start_keys [dict create]
  foreach line [dict get $lists start] {
    dict set start_keys $line 1
  }
  set new {}
  foreach line [dict get $lists result] {
    if {![dict exists $start_keys $line]} {
      lappend new $line
    }
  }
  set file [open $report_dir/eco_marker_recheck.txt w]
  puts $file [format "%-44s %6d" "markers of the fresh check on the result" [llength [dict get $lists result]]]
  puts $file [format "%-44s %6d" "markers of the fresh check on the start" [llength [dict get $lists start]]]
  puts $file [format "%-44s %6d" "markers of the result not in the start" [llength $new]]
  foreach line $new {
    puts $file "  new: $line"
  }
  close $file
  puts [read [set file [open $report_dir/eco_marker_recheck.txt]]]
  close $file
  return [llength $new]
}

if {$violations > 0} {
  if {$route_mode ne "inplace"} {
    file rename -force [file rootname $output_db]_routed.odb [file rootname $output_db]_failed.odb
    utl::error FLW 189 "detailed route left $violations violations (see $report_dir/eco_route_drc.rpt)"
  }
  classify_markers $report_dir
  if {[stage_file ECO_RECHECK 0] eq "1"} {
    set new_markers [recheck_markers $report_dir [file rootname $output_db]_routed.odb $input_db]
    if {$new_markers != 0} {
      file rename -force [file rootname $output_db]_routed.odb [file rootname $output_db]_failed.odb
      utl::error FLW 203 "the fresh check finds $new_markers markers of the result that the start does not hold (eco_marker_recheck.txt)"
    }
  }
  utl::warn FLW 202 "detailed route left $violations router markers (eco_marker_classes.txt); the round goes on and the sign-off routing, DRC and LVS checks decide"
}
file rename -force [file rootname $output_db]_routed.odb $output_db
utl::info FLW 190 "ECO round done: [llength $routed_names] nets routed, $violations router markers, written to $output_db"
step_done "round" $round_start
