# ----------------------------------------------------------------------------
# common.tcl   Session setup and checks shared by the OpenROAD stages
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports

# ============================================================================
# Kit views, slow corner
# ============================================================================

proc read_views {} {
  source $::platform_dir/liberty_suppressions.tcl
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [corner_libs SS $::vt_names] $::macro_libs] {
    read_liberty $lib
  }
}

proc set_layer_parasitics {} {
  source $::platform_dir/setRC.tcl

  # Calibration of the global-route estimate against the extraction
  set platform_rc [open $::platform_dir/setRC.tcl]
  foreach line [split [read $platform_rc] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]
        && [dict exists $::layer_cap_scale $layer]} {
      set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * [dict get $::layer_cap_scale $layer]}]
    }
  }
  close $platform_rc

  # The platform gives M8 and M9 no resistance, which stops grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Every legalization uses the same padding (see settings.tcl)
proc apply_placement_padding {} {
  set_placement_padding -global -left $::legal_pad_sites -right $::legal_pad_sites
}

proc apply_dont_use {} {
  foreach pattern $::dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

# ============================================================================
# Constraints
# ============================================================================

# Every name in the SDC must match, so a warning of an unmatched name stops the stage
# The flow leaves scan_en free in func.sdc, so that its net is buffered and
# hold is repaired into the scan inputs (see func.sdc)
set ::flow_scan_free 1

proc read_constraints {{sdc_file constraints/func.sdc}} {
  if {![file exists $sdc_file]} {
    utl::error FLW 1 "missing $sdc_file"
  }
  tee -variable sdc_log [list source $sdc_file]
  set misses {}
  foreach line [split $sdc_log \n] {
    if {[regexp -nocase {warning} $line] && [regexp -nocase {not found|no match|matched nothing|does not match} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    utl::error FLW 2 "$sdc_file names objects that do not exist:\n[join $misses \n]"
  }
}

# An endpoint without a clock or a path without a constraint stops the stage
proc check_constrained {} {
  tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  set problems [split [string trim $setup_log] \n]
  if {[llength $problems] > 0} {
    utl::error FLW 3 "check_setup found unconstrained or unclocked logic:\n[join [lrange $problems 0 30] \n]"
  }
  tee -variable path_log {report_checks -unconstrained -path_delay max -group_path_count 5 -format end}
  if {[regexp {unconstrained} $path_log]} {
    utl::error FLW 4 "unconstrained paths:\n$path_log"
  }
}

# ============================================================================
# Macros and supplies
# ============================================================================

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Macros lie inside the core, on the grid, in R0 or MY, and overlap nothing
proc check_macros {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set grid_x [expr {round($::macro_grid_x * $dbu)}]
  set grid_y [expr {round($::macro_grid_y * $dbu)}]
  set errors {}
  set boxes  {}
  foreach inst [block_macros] {
    set name [$inst getName]
    set box  [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend errors "$name is not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {$x0 % $grid_x != 0 || $y0 % $grid_y != 0} {
      lappend errors [format "%s is off the macro grid at (%.3f, %.3f)" $name [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend errors "$name has orientation [$inst getOrient]"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {[llength [block_macros]] == 0} {
    lappend errors "no macros found"
  }
  if {[llength $errors] > 0} {
    utl::error FLW 5 "illegal macros:\n[join $errors \n]"
  }
  utl::info FLW 6 "[llength [block_macros]] macros are legal"
}

# Every supply pin is on its net and both grids are connected
proc check_supplies {} {
  global_connect
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 7 "[llength $missing] supply pins are unconnected, for example\n[join [lrange $missing 0 9] \n]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      utl::error FLW 8 "grid of $net fails: $message"
    }
  }
}

# ============================================================================
# Figures
# ============================================================================

proc std_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc slvt_share {} {
  set slvt 0
  set cells [std_cells]
  foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / max(1, [llength $cells])}]
}

proc report_figures {stage} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cell_area  0.0
  set macro_area 0.0
  set tap_area   0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

  set report [open $::build_dir/reports/${stage}_figures.txt w]
  puts $report [format "%-24s %12.1f" "core_area_um2"     $core_area]
  puts $report [format "%-24s %12.1f" "cell_area_um2"     $cell_area]
  puts $report [format "%-24s %12.1f" "tap_area_um2"      $tap_area]
  puts $report [format "%-24s %12.1f" "macro_area_um2"    $macro_area]
  puts $report [format "%-24s %12.1f" "utilization_pct"   $utilization]
  puts $report [format "%-24s %12d"   "std_cells"         [llength [std_cells]]]
  puts $report [format "%-24s %12.1f" "slvt_pct"          [slvt_share]]
  foreach clock {core_clk reg_clk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -path_group $clock] 0]
    if {$path ne ""} {
      puts $report [format "%-24s %12.1f   %s -> %s" "wns_${clock}_ps" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts $report [format "%-24s %12.1f" "tns_ps" [total_negative_slack -max]]
  puts $report [format "%-24s %12.1f" "wns_hold_ps" [worst_slack -min]]
  close $report
  puts [read [set file [open $::build_dir/reports/${stage}_figures.txt]]]
  close $file
}
