# ----------------------------------------------------------------------------
# eco.tcl   Threshold-swap timing ECO on the routed database
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/post_place.tcl

set input_db  [stage_file ECO_INPUT  $build_dir/5_route.odb]
set output_db [stage_file ECO_OUTPUT $build_dir/5_3_eco.odb]

# ============================================================================
# Swaps into the routed database
# ============================================================================

# The second session applies the swap list to a fresh copy of the routed
# database, because extract_parasitics drops the router's patches from the
# one in memory (r12: 18,224 V1 enclosure and 7,329 M3 corner-spacing
# markers at sign-off)
if {[stage_file ECO_STEP swaps] eq "apply"} {
  read_db $input_db
  set block [ord::get_db_block]
  set swap_file [open $build_dir/reports/5_3_eco_swaps.txt]
  set applied 0
  foreach line [split [read $swap_file] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0} {
      continue
    }
    lassign $fields name from arrow to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from || $arrow ne "->"} {
      utl::error FLW 165 "swap line does not match the routed database: $line"
    }
    $inst swapMaster [[ord::get_db] findMaster $to]
    incr applied
  }
  close $swap_file
  write_db $output_db
  utl::info FLW 166 "$applied threshold swaps written into $output_db"

  # The swaps leave every wire as routed, so the extraction before them
  # stands for the clock slew. A trial on an unrouted database has none.
  if {[stage_file ECO_PARASITICS extracted] eq "placement"} {
    utl::warn FLW 167 "trial on estimated parasitics: no clock slew report"
  } else {
    report_clock_slew 5_3_eco $output_db $build_dir/5_3_eco_before.spef
  }
  exit
}

read_corner_views
read_db $input_db
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
apply_dont_use

set block [ord::get_db_block]
set stage_start [clock seconds]

# The ECO only swaps cells for their twins of another threshold flavour,
# which have the same outline, pins and obstructions, so every wire stays
# as routed and no router runs. A repair that adds buffers needs a new
# detailed route, and on r10 that route broke down in its first iteration
# (3.2 and 1.5 million violations in two attempts, runs/r12_eco_and_release.rst).
# Slowest first: RVT, LVT, SLVT (an INVx1 at SS rises in 9.9, 8.0 and
# 6.7 ps into the smallest load of the Liberty tables)
set flavour_order {R L SL}

proc flavour_of {master_name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # Obstructions on the implant layers name the flavour and are left out
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# Twin of the instance's master one flavour faster (+1) or slower (-1), or
# NULL where there is none, it is barred, or its layout differs
proc vt_twin {inst step} {
  set name [[$inst getMaster] getName]
  set flavour [flavour_of $name]
  if {$flavour eq ""} {
    return NULL
  }
  set index [expr {[lsearch $::flavour_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavour_order]} {
    return NULL
  }
  set twin_name [regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_[lindex $::flavour_order $index]"]
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    return NULL
  }
  # A barred family stays usable for a cell already in it, since scan flops
  # (SDF*) are barred only to keep them out of synthesis and repair
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $twin_name] && ![string match $pattern $name]} {
      return NULL
    }
  }
  if {[footprint $twin] ne [footprint [$inst getMaster]]} {
    return NULL
  }
  return $twin
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Failing paths as endpoint names with the names of their standard cells,
# from the end back to the start. Path objects die at the next timing
# query, so nothing else is kept.
proc failing_paths {side corner margin count} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack -slack_max $margin] {
    set cells {}
    foreach pin [lreverse [[$path_end path] pins]] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [on_clock_net $inst]} {
        continue
      }
      if {[$inst getName] ni $cells} {
        lappend cells [$inst getName]
      }
    }
    lappend found [list [get_full_name [$path_end pin]] $cells]
  }
  return $found
}

proc endpoint_slack {endpoint side corner} {
  set paths [find_timing_paths -to $endpoint -path_delay $side -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc slack_through {inst side corner} {
  set paths [find_timing_paths -through [get_pins -of_objects [get_cells [$inst getName]]] \
               -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc worst_hold {} {
  expr {min([worst_path_slack ss min], [worst_path_slack ff min])}
}

proc eco_misses {} {
  list [worst_path_slack ss max] [worst_hold] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

# ============================================================================
# Timing on the routed wires
# ============================================================================

# ECO_PARASITICS=placement times a database without wires, for a trial of
# the swaps on an earlier stage's database. The estimate is read back from
# SPEF, as the extraction is, because a swap drops a net's estimate but
# keeps its SPEF parasitics.
if {[stage_file ECO_PARASITICS extracted] eq "placement"} {
  estimate_parasitics -placement -spef_file $build_dir/5_3_eco_estimate.spef
  foreach corner $corner_names {
    read_spef -corner $corner $build_dir/5_3_eco_estimate_$corner.spef
  }
} else {
  extract_routed_parasitics $build_dir/5_3_eco_before.spef
}
report_stage_timing 5_3_eco_before
lassign [eco_misses] setup hold slews caps
utl::info FLW 155 [format "before the ECO: setup %.1f ps at SS, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup $hold $slews $caps]

set swaps {}
proc record_swap {inst from} {
  lappend ::swaps [list [$inst getName] $from [[$inst getMaster] getName]]
}

# Takes back every swap from the given index on, when a phase as a whole
# made the worst slack it works on, or the other one, worse
proc undo_swaps {first} {
  foreach swap [lreverse [lrange $::swaps $first end]] {
    lassign $swap name from
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $from]
  }
  utl::warn FLW 158 "[expr {[llength $::swaps] - $first}] swaps taken back, since the phase made a worst slack worse"
  set ::swaps [lrange $::swaps 0 [expr {$first - 1}]]
}

# ============================================================================
# Setup: faster twins along each failing path
# ============================================================================

# Each cell of a failing path, from its end, becomes one flavour faster
# while the path misses the margin. A swap stays only if the endpoint
# gains and hold through the cell stays above the floor.
set hold_floor [expr {min(0.0, $hold)}]
set phase_start [llength $swaps]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set failing [failing_paths max ss $eco_setup_margin $eco_path_count]
  if {[llength $failing] == 0} {
    break
  }
  foreach item $failing {
    lassign $item endpoint cells
    foreach name $cells {
      set before [endpoint_slack $endpoint max ss]
      if {$before >= $eco_setup_margin} {
        break
      }
      set inst [$block findInst $name]
      set twin [vt_twin $inst 1]
      if {$twin eq "NULL"} {
        continue
      }
      set from [$inst getMaster]
      $inst swapMaster $twin
      if {[endpoint_slack $endpoint max ss] <= $before + 0.1
          || min([slack_through $inst min ss], [slack_through $inst min ff]) < $hold_floor} {
        $inst swapMaster $from
        continue
      }
      record_swap $inst [$from getName]
    }
  }
}
lassign [eco_misses] setup_after hold_after
if {$setup_after < $setup || $hold_after < $hold_floor} {
  undo_swaps $phase_start
}
lassign [eco_misses] setup hold
utl::info FLW 156 [format "setup swaps: %d, setup %.1f ps, hold %.1f ps" \
  [expr {[llength $swaps] - $phase_start}] $setup $hold]

# ============================================================================
# Hold: slower twins along each failing path
# ============================================================================

# The capturing register is left as it is, since a slower flavour has a
# longer hold time. A swap stays only if the endpoint gains and setup
# through the cell keeps the margin, or what it had.
set phase_start [llength $swaps]
set hold_before $hold
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set failing {}
  foreach corner $corner_names {
    lappend failing {*}[failing_paths min $corner $eco_hold_margin $eco_path_count]
  }
  if {[llength $failing] == 0} {
    break
  }
  foreach item $failing {
    lassign $item endpoint cells
    foreach name [lrange $cells 1 end] {
      set before [expr {min([endpoint_slack $endpoint min ss], [endpoint_slack $endpoint min ff])}]
      if {$before >= $eco_hold_margin} {
        break
      }
      set inst [$block findInst $name]
      set twin [vt_twin $inst -1]
      if {$twin eq "NULL"} {
        continue
      }
      set setup_through [slack_through $inst max ss]
      set from [$inst getMaster]
      $inst swapMaster $twin
      set after [expr {min([endpoint_slack $endpoint min ss], [endpoint_slack $endpoint min ff])}]
      if {$after <= $before + 0.1 || [slack_through $inst max ss] < min($eco_setup_margin, $setup_through)} {
        $inst swapMaster $from
        continue
      }
      record_swap $inst [$from getName]
    }
  }
}
lassign [eco_misses] setup_after hold_after
if {$hold_after < $hold_before || $setup_after < min($eco_setup_margin, $setup)} {
  undo_swaps $phase_start
}
lassign [eco_misses] setup hold
utl::info FLW 157 [format "hold swaps: %d, setup %.1f ps, hold %.1f ps" \
  [expr {[llength $swaps] - $phase_start}] $setup $hold]

# ============================================================================
# Slew: faster drivers of the failing pins
# ============================================================================

tee -variable slew_log {report_check_types -max_slew -violators}
set slew_pins 0
foreach line [split $slew_log \n] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  incr slew_pins
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    continue
  }
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  while {[set twin [vt_twin $driver 1]] ne "NULL"} {
    set from [$driver getMaster]
    $driver swapMaster $twin
    if {min([slack_through $driver min ss], [slack_through $driver min ff]) < 0} {
      $driver swapMaster $from
      break
    }
    record_swap $driver [$from getName]
  }
}

if {$slews > 0 && $slew_pins == 0} {
  utl::error FLW 164 "$slews slew misses counted, but no line of report_check_types could be read"
}

# ============================================================================
# Checkpoint and figures
# ============================================================================

set report [open $build_dir/reports/5_3_eco_swaps.txt w]
foreach swap $swaps {
  puts $report [format "%-60s %-28s -> %s" {*}$swap]
}
close $report
utl::info FLW 150 "[llength $swaps] threshold swaps (reports/5_3_eco_swaps.txt)"

lassign [eco_misses] setup hold slews caps
utl::info FLW 159 [format "after the ECO: setup %.1f ps at SS, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup $hold $slews $caps]
report_clock_figures 5_3_eco
report_stage_timing 5_3_eco
report_figures 5_3_eco
utl::info FLW 153 "eco stage took [expr {[clock seconds] - $stage_start}] s"
if {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0} {
  utl::warn FLW 154 "misses remain after the ECO and are left to sign-off"
}
