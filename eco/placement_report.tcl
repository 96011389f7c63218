# ----------------------------------------------------------------------------
# placement_report.tcl   Where an ECO's new cells sit, and how crowded
# ----------------------------------------------------------------------------

# Sourced by an ECO round after legalization, and by
# eco/placement_report_run.tcl on a saved database. The core is cut into
# square bins (10 um); a bin's density is the area of the standard cells
# (taps included) that overlap it over the bin's area inside the core and
# outside macros; bins that macros leave less than a quarter of are not
# read. The report gives the new cells' bounding box, the block's mean
# density, the densest bin that holds a new cell's centre and how many new
# cells that bin holds. eco_placement_check fails when that bin is denser
# than the limit, or when a new cell is missing or unplaced.

namespace eval ::eco_place {
  variable bin_um 10.0
}

proc ::eco_place::box_overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$w <= 0 || $h <= 0} {
    return 0.0
  }
  return [expr {double($w) * double($h)}]
}

# Returns a dict of the report's figures
proc ::eco_place::measure {new_names} {
  variable bin_um
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set cx0 [$core xMin]
  set cy0 [$core yMin]
  set cx1 [$core xMax]
  set cy1 [$core yMax]
  set bin [expr {int($bin_um * $dbu)}]
  set nx [expr {int(ceil(double($cx1 - $cx0) / $bin))}]
  set ny [expr {int(ceil(double($cy1 - $cy0) / $bin))}]

  # Area of the core in each bin
  set capacity [dict create]
  set used     [dict create]
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set x0 [expr {$cx0 + $i * $bin}]
      set y0 [expr {$cy0 + $j * $bin}]
      dict set capacity $i,$j [box_overlap $x0 $y0 [expr {$x0 + $bin}] [expr {$y0 + $bin}] $cx0 $cy0 $cx1 $cy1]
      dict set used $i,$j 0.0
    }
  }

  # Cell area by bin; a cell that straddles bins is split between them. A
  # macro's area is taken off the bin's capacity instead, so that a bin
  # reads the density of the standard-cell rows it holds.
  set total 0.0
  set macro_total 0.0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      continue
    }
    # Fill cells come after the round and fill every gap
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set macro_total [expr {$macro_total + [box_overlap $x0 $y0 $x1 $y1 $cx0 $cy0 $cx1 $cy1]}]
      for {set i [expr {max(0, int(($x0 - $cx0) / $bin))}]} {$i <= min($nx - 1, int(($x1 - 1 - $cx0) / $bin))} {incr i} {
        for {set j [expr {max(0, int(($y0 - $cy0) / $bin))}]} {$j <= min($ny - 1, int(($y1 - 1 - $cy0) / $bin))} {incr j} {
          set bx0 [expr {$cx0 + $i * $bin}]
          set by0 [expr {$cy0 + $j * $bin}]
          set area [box_overlap $x0 $y0 $x1 $y1 $bx0 $by0 [expr {$bx0 + $bin}] [expr {$by0 + $bin}]]
          dict set capacity $i,$j [expr {[dict get $capacity $i,$j] - $area}]
        }
      }
      continue
    }
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set total [expr {$total + [box_overlap $x0 $y0 $x1 $y1 $cx0 $cy0 $cx1 $cy1]}]
    set i0 [expr {max(0, int(($x0 - $cx0) / $bin))}]
    set i1 [expr {min($nx - 1, int(($x1 - 1 - $cx0) / $bin))}]
    set j0 [expr {max(0, int(($y0 - $cy0) / $bin))}]
    set j1 [expr {min($ny - 1, int(($y1 - 1 - $cy0) / $bin))}]
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        set bx0 [expr {$cx0 + $i * $bin}]
        set by0 [expr {$cy0 + $j * $bin}]
        set area [box_overlap $x0 $y0 $x1 $y1 $bx0 $by0 [expr {$bx0 + $bin}] [expr {$by0 + $bin}]]
        dict set used $i,$j [expr {[dict get $used $i,$j] + $area}]
      }
    }
  }

  # New cells: bounding box and the bins of their centres
  set missing {}
  set new_bins [dict create]
  set new_area [dict create]
  set bx0 $cx1
  set by0 $cy1
  set bx1 $cx0
  set by1 $cy0
  foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend missing $name
      continue
    }
    set box [$inst getBBox]
    set bx0 [expr {min($bx0, [$box xMin])}]
    set by0 [expr {min($by0, [$box yMin])}]
    set bx1 [expr {max($bx1, [$box xMax])}]
    set by1 [expr {max($by1, [$box yMax])}]
    set i [expr {min($nx - 1, max(0, int((([$box xMin] + [$box xMax]) / 2 - $cx0) / $bin)))}]
    set j [expr {min($ny - 1, max(0, int((([$box yMin] + [$box yMax]) / 2 - $cy0) / $bin)))}]
    dict incr new_bins $i,$j
    set area [expr {double([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
    dict set new_area $i,$j [expr {([dict exists $new_area $i,$j] ? [dict get $new_area $i,$j] : 0.0) + $area}]
  }

  # Bins with less than a quarter of their area left by macros are not
  # read, nor are bins where the new cells fill under 1% of the capacity,
  # whose density is the start's own
  set least [expr {0.25 * $bin * $bin}]
  set worst_bin ""
  set worst 0.0
  set ranked {}
  dict for {key count} $new_bins {
    if {[dict get $capacity $key] < $least || [dict get $new_area $key] < 0.01 * [dict get $capacity $key]} {
      continue
    }
    set density [expr {[dict get $used $key] / [dict get $capacity $key]}]
    lappend ranked [list $key $density $count [expr {[dict get $new_area $key] / [dict get $capacity $key]}]]
    if {$worst_bin eq "" || $density > $worst} {
      set worst $density
      set worst_bin $key
    }
  }
  set core_area [expr {double($cx1 - $cx0) * double($cy1 - $cy0) - $macro_total}]
  set densest_any 0.0
  set densities {}
  dict for {key area} $used {
    if {[dict get $capacity $key] >= $least} {
      set densest_any [expr {max($densest_any, $area / [dict get $capacity $key])}]
      lappend densities [expr {$area / [dict get $capacity $key]}]
    }
  }
  set densities [lsort -real $densities]
  set p90 [lindex $densities [expr {int(0.9 * ([llength $densities] - 1))}]]
  set result [dict create \
    new_cells [llength $new_names] missing $missing \
    bbox [list [expr {$bx0 / double($dbu)}] [expr {$by0 / double($dbu)}] [expr {$bx1 / double($dbu)}] [expr {$by1 / double($dbu)}]] \
    mean_density [expr {$total / $core_area}] \
    densest_bin_any $densest_any p90_bin $p90 \
    new_bins [dict size $new_bins] \
    densest_new_bin $worst_bin densest_new_density $worst \
    densest_new_count [expr {$worst_bin eq "" ? 0 : [dict get $new_bins $worst_bin]}] \
    most_new_in_bin [tcl::mathfunc::max 0 {*}[dict values $new_bins]] \
    ranked [lrange [lsort -real -decreasing -index 1 $ranked] 0 4] \
    bin_um $bin_um]
  return $result
}

# Writes the report and returns 1 when the densest new-cell bin is over
# the limit or a new cell is missing
proc ::eco_place::report {new_names report_file limit} {
  variable bin_um
  set figures [measure $new_names]
  set file [open $report_file w]
  lassign [dict get $figures bbox] x0 y0 x1 y1
  puts $file [format "%-30s %d" new_cells [dict get $figures new_cells]]
  puts $file [format "%-30s %d" new_cells_missing [llength [dict get $figures missing]]]
  puts $file [format "%-30s %.1f %.1f %.1f %.1f um (%.1f x %.1f)" new_cells_bbox $x0 $y0 $x1 $y1 \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  puts $file [format "%-30s %.3f" block_mean_density_outside_macros [dict get $figures mean_density]]
  puts $file [format "%-30s %.3f" densest_bin_of_block [dict get $figures densest_bin_any]]
  puts $file [format "%-30s %.3f" bin_density_90th_percentile [dict get $figures p90_bin]]
  puts $file [format "%-30s %d" bins_with_new_cells [dict get $figures new_bins]]
  set key [dict get $figures densest_new_bin]
  set at ""
  if {$key ne ""} {
    lassign [split $key ,] i j
    set at [format "bin at %.0f, %.0f um" [expr {$i * $bin_um}] [expr {$j * $bin_um}]]
  }
  puts $file [format "%-30s %.3f (%s, %d new cells)" densest_new_cell_bin \
    [dict get $figures densest_new_density] $at [dict get $figures densest_new_count]]
  puts $file [format "%-30s %d" most_new_cells_in_a_bin [dict get $figures most_new_in_bin]]
  foreach entry [dict get $figures ranked] {
    lassign $entry key density count share
    lassign [split $key ,] i j
    puts $file [format "%-30s %.3f at %.0f, %.0f um, %d new cells filling %.3f" "  new-cell bin" $density \
      [expr {$i * $bin_um}] [expr {$j * $bin_um}] $count $share]
  }
  puts $file [format "%-30s %.3f" densest_new_cell_bin_limit $limit]
  set failed 0
  if {[llength [dict get $figures missing]] > 0} {
    puts $file "FAIL: new cells missing or unplaced: [lrange [dict get $figures missing] 0 9]"
    set failed 1
  }
  if {[dict get $figures densest_new_density] > $limit} {
    puts $file [format "FAIL: densest new-cell bin %.3f over the limit %.3f" [dict get $figures densest_new_density] $limit]
    set failed 1
  }
  if {!$failed} {
    puts $file "PASS"
  }
  close $file
  set file [open $report_file]
  puts [read $file]
  close $file
  return $failed
}

# Worst setup slack at SS of any path through a new cell, from the
# parasitics loaded now: the slack at every output pin and data input of
# the new cells. Writes the worst path to report_file. A new cell without a
# timed pin is an error, as is a slack that cannot be read.
proc ::eco_place::new_cell_slack {new_names report_file} {
  set worst 1e30
  set worst_pin ""
  set timed 0
  foreach name $new_names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 198 "new cell $name does not exist"
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAP* [$master getName]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
      if {[get_property $pin direction] ni {output input}} {
        continue
      }
      if {[get_property $pin name] eq "CLK"} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || ![string is double -strict $slack]} {
        continue
      }
      incr timed
      if {$slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {$timed == 0 || $worst_pin eq ""} {
    utl::error FLW 199 "no timed pin on the [llength $new_names] new cells"
  }
  set file [open $report_file w]
  puts $file [format "timed pins on new cells: %d; worst setup slack %.1f ps at %s" $timed $worst $worst_pin]
  close $file
  report_checks -path_delay max -scenes ss -through [get_pins $worst_pin] -fields {slew cap fanout input_pin} \
    -digits 1 >> $report_file
  return $worst
}
