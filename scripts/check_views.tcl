# ----------------------------------------------------------------------------
# check_views.tcl   Read-back of the hand-off views
# ----------------------------------------------------------------------------

# Run from the repository root, with BUILD_DIR and FLOW_HOME set:
#   openroad -no_init -no_splash -exit scripts/check_views.tcl
# VIEWS_DIR and VIEWS_DB name other inputs than the build's own, and
# VIEWS_CHECKS a part of the sections below.

# ============================================================================
# Targets
# ============================================================================

set die_width_um       184.896
set die_height_um      154.032
set size_tolerance_um  0.001
set supply_pins        {VDD POWER VSS GROUND}
set supply_layer       M9
set model_corners      {ss ff tt}
set timing_corners     {ss ff}
set slack_tolerance_ps 5.0
set session_limit_min  40

# ============================================================================
# Inputs
# ============================================================================

source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set views_dir   [setting VIEWS_DIR $build_dir/views]
set views_db    [setting VIEWS_DB $build_dir/6_final.odb]
set checks      [setting VIEWS_CHECKS {abstract models timing}]
set kit_corners {ss SS ff FF tt TT}

set lef_file    $views_dir/lef/$design_top.lef
set netlist     $views_dir/netlist/${design_top}_logic.v

proc spef_file {corner} {
  return $::views_dir/spef/${::design_top}_$corner.spef
}

proc sdc_file {mode corner} {
  return $::views_dir/sdc/${::design_top}_${mode}_$corner.sdc
}

proc lib_file {corner} {
  return $::views_dir/lib/${::design_top}_$corner.lib
}

# ============================================================================
# Verdicts
# ============================================================================

set failures 0

proc report {status item text} {
  puts [format "%-5s %-20s %s" $status $item $text]
  if {$status ne "PASS"} {
    incr ::failures
  }
}

proc verdict {ok item text} {
  report [expr {$ok ? "PASS" : "FAIL"}] $item $text
}

# Signal ports of the netlist, one name a bit
proc netlist_ports {netlist} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set ports {}
  foreach {line direction range high low name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $text] {
    if {$range eq ""} {
      lappend ports $name
      continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  }
  return $ports
}

proc corner_views {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib [concat [corner_libs [dict get $::kit_corners $corner] $::vt_names] $::macro_libs] {
    read_liberty $lib
  }
}

# Worst slacks in ps, and the drivers that the parasitics miss
proc report_session_figures {} {
  tee -variable annotation {report_parasitic_annotation}
  if {[regexp {Found (\d+) unannotated drivers} $annotation -> missing]} {
    puts "FIGURE unannotated $missing"
  }
  puts "FIGURE drivers [llength [get_nets -hierarchical *]]"
  puts [format "FIGURE setup_ps %.2f" [worst_slack -max]]
  puts [format "FIGURE hold_ps %.2f" [worst_slack -min]]
}

# Sources a constraint file, and prints every name that matched nothing
proc read_mode_constraints {sdc_file} {
  tee -variable sdc_log [list source $sdc_file]
  foreach line [split $sdc_log \n] {
    if {[regexp -nocase {warning} $line] && [regexp -nocase {not found|no match|matched nothing|does not match} $line]} {
      puts "UNMATCHED $line"
    }
  }
}

# ============================================================================
# Sessions
# ============================================================================

# The driver below starts this script once for each session name; each
# session prints its findings and ends with SESSION DONE
set session [setting CHECK_VIEWS_SESSION ""]

if {$session ne ""} {
  if {[catch {
    switch -glob $session {
      abstract {
        read_lef $tech_lef
        read_lef $lef_file
        set master [[ord::get_db] findMaster $design_top]
        if {$master eq "NULL"} {
          puts "NO_MACRO $design_top"
        } else {
          set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
          puts [format "FIGURE width_um %.4f" [expr {double([$master getWidth]) / $dbu}]]
          puts [format "FIGURE height_um %.4f" [expr {double([$master getHeight]) / $dbu}]]
          foreach mterm [$master getMTerms] {
            set layers {}
            foreach mpin [$mterm getMPins] {
              foreach box [$mpin getGeometry] {
                dict set layers [[$box getTechLayer] getName] 1
              }
            }
            puts "PIN [$mterm getName] [$mterm getSigType] [llength [$mterm getMPins]] [dict keys $layers]"
          }
        }
      }
      models {
        foreach corner $model_corners {
          read_liberty [lib_file $corner]
          set library [sta::find_liberty ${design_top}_$corner]
          set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $design_top]}]
          if {$cell eq "NULL"} {
            puts "CELL $corner none"
            continue
          }
          puts "CELL $corner [$library name] [llength [$cell timing_arc_sets]]"
          foreach port [netlist_ports $netlist] {
            set found [$cell find_liberty_port $port]
            if {$found eq "NULL"} {
              puts "MISSING $corner $port"
            }
          }
        }
      }
      views_* {
        set corner [lindex [split $session _] 1]
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
          read_lef $lef
        }
        corner_views $corner
        read_verilog $netlist
        link_design $design_top
        read_spef [spef_file $corner]
        read_mode_constraints [sdc_file func $corner]
        report_session_figures
      }
      flow_* {
        # As sign-off reads the constraints: the tree built, scan_en held,
        # and the parasitics read again after the SDC's arrival queries
        set corner [lindex [split $session _] 1]
        corner_views $corner
        read_db $views_db
        read_spef [spef_file $corner]
        set ::clock_tree_built 1
        read_mode_constraints constraints/func.sdc
        read_spef [spef_file $corner]
        report_session_figures
      }
    }
  } message]} {
    puts "SESSION ERROR [lindex [split $message \n] 0]"
    exit 1
  }
  puts "SESSION DONE"
  exit 0
}

# ============================================================================
# Files
# ============================================================================

set expected [list $views_dir/gds/$design_top.gds $lef_file $views_dir/netlist/$design_top.v $netlist]
foreach corner $timing_corners {
  lappend expected [spef_file $corner]
}
foreach corner $model_corners {
  foreach mode {func shift} {
    lappend expected [sdc_file $mode $corner]
  }
  lappend expected [lib_file $corner]
}
if {"timing" in $checks} {
  lappend expected $views_db
}

set missing {}
foreach file $expected {
  if {![file exists $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
verdict [expr {[llength $missing] == 0}] files \
  [expr {[llength $missing] == 0 ? "[llength $expected] files present" : "missing or empty: [join $missing {, }]"}]

set ports {}
if {[file exists $netlist]} {
  set ports [netlist_ports $netlist]
}
verdict [expr {[llength $ports] > 0}] netlist_ports "[llength $ports] signal port bits in [file tail $netlist]"

# ============================================================================
# Session pool
# ============================================================================

set sessions {}
if {[llength $missing] == 0} {
  foreach section {abstract models} {
    if {$section in $checks} {
      lappend sessions $section
    }
  }
  if {"timing" in $checks} {
    foreach corner $timing_corners {
      lappend sessions views_$corner flow_$corner
    }
  }
}

set parallel [expr {max(1, min([setting THREADS 4], 4))}]
set queue    $sessions
set running  0
file mkdir $views_dir/logs

proc start_next {} {
  while {$::running < $::parallel && [llength $::queue] > 0} {
    set name [lindex $::queue 0]
    set ::queue [lrange $::queue 1 end]
    set ::env(CHECK_VIEWS_SESSION) $name
    set channel [open |[list [info nameofexecutable] -no_init -no_splash -exit -threads 1 \
      [info script] 2>@1] r]
    fconfigure $channel -blocking 0
    set ::output($name) ""
    set ::timer($name) [after [expr {$::session_limit_min * 60000}] [list stop_session $name $channel]]
    fileevent $channel readable [list read_session $name $channel]
    incr ::running
  }
  if {$::running == 0} {
    set ::all_done 1
  }
}

proc read_session {name channel} {
  append ::output($name) [read $channel]
  if {![eof $channel]} {
    return
  }
  after cancel $::timer($name)
  fconfigure $channel -blocking 1
  set ::status($name) [expr {[catch {close $channel}] ? "failed" : "ended"}]
  finish_session $name
}

# Time-out: the session is stopped and counts as failed
proc stop_session {name channel} {
  foreach process [pid $channel] {
    catch {exec kill $process}
  }
  catch {close $channel}
  set ::status($name) "timed out after $::session_limit_min minutes"
  finish_session $name
}

proc finish_session {name} {
  set handle [open $::views_dir/logs/check_$name.log w]
  puts $handle $::output($name)
  close $handle
  incr ::running -1
  start_next
}

set check_start [clock seconds]
if {[llength $sessions] > 0} {
  start_next
  vwait all_done
}

# Lines of one kind from a session, and whether it ran to its end
proc session_lines {name kind} {
  set lines {}
  foreach line [split $::output($name) \n] {
    if {[string match "$kind *" $line]} {
      lappend lines [lrange $line 1 end]
    }
  }
  return $lines
}

proc session_ran {name} {
  set ok [expr {$::status($name) eq "ended" && [regexp -line {^SESSION DONE$} $::output($name)]}]
  if {!$ok} {
    set error [lindex [session_lines $name "SESSION ERROR"] 0]
    report FAIL session_$name "session $::status($name) [join $error]; see $::views_dir/logs/check_$name.log"
  }
  return $ok
}

proc session_figure {name figure} {
  foreach line [session_lines $name FIGURE] {
    lassign $line key value
    if {$key eq $figure && [string is double -strict $value]} {
      return $value
    }
  }
  report FAIL figure_$figure "no figure $figure from session $name"
  return ""
}

# ============================================================================
# Abstract
# ============================================================================

if {"abstract" in $sessions && [session_ran abstract]} {
  if {[llength [session_lines abstract NO_MACRO]] > 0} {
    report FAIL abstract_macro "no macro $design_top in [file tail $lef_file]"
  }
  set width  [session_figure abstract width_um]
  set height [session_figure abstract height_um]
  if {$width ne "" && $height ne ""} {
    verdict [expr {abs($width - $die_width_um) <= $size_tolerance_um && abs($height - $die_height_um) <= $size_tolerance_um}] \
      abstract_size [format "%.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width_um $die_height_um]
  }

  set pins {}
  foreach line [session_lines abstract PIN] {
    lassign $line name type shapes layers
    dict set pins $name [list $type $shapes $layers]
  }
  set absent {}
  foreach port $ports {
    if {![dict exists $pins $port] || [lindex [dict get $pins $port] 0] ne "SIGNAL"} {
      lappend absent $port
    }
  }
  set extra {}
  dict for {name pin} $pins {
    if {[lindex $pin 0] eq "SIGNAL" && $name ni $ports} {
      lappend extra $name
    }
  }
  verdict [expr {[llength $absent] == 0 && [llength $extra] == 0}] abstract_pins \
    [format "%d of %d netlist ports as signal pins%s%s" [expr {[llength $ports] - [llength $absent]}] [llength $ports] \
      [expr {[llength $absent] ? "; missing [lrange $absent 0 9]" : ""}] \
      [expr {[llength $extra] ? "; not in the netlist [lrange $extra 0 9]" : ""}]]

  foreach {name type} $supply_pins {
    set ok [expr {[dict exists $pins $name] && [lindex [dict get $pins $name] 0] eq $type
                  && [lindex [dict get $pins $name] 2] eq $supply_layer}]
    verdict $ok supply_[string tolower $name] [expr {[dict exists $pins $name] ? \
      "$name [lindex [dict get $pins $name] 0] on [join [lindex [dict get $pins $name] 2] {, }]" : "no pin $name"}]
  }
}

# ============================================================================
# Timing models
# ============================================================================

if {"models" in $sessions && [session_ran models]} {
  set cells {}
  foreach line [session_lines models CELL] {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  set absent {}
  foreach line [session_lines models MISSING] {
    dict lappend absent {*}$line
  }
  foreach corner $model_corners {
    if {![dict exists $cells $corner] || [lindex [dict get $cells $corner] 0] eq "none"} {
      report FAIL model_$corner "no cell $design_top in [file tail [lib_file $corner]]"
      continue
    }
    lassign [dict get $cells $corner] library arcs
    set lost [expr {[dict exists $absent $corner] ? [dict get $absent $corner] : {}}]
    verdict [expr {[llength $lost] == 0 && $arcs > 0}] model_$corner \
      [format "%s: %d of %d netlist ports, %d arc sets%s" $library [expr {[llength $ports] - [llength $lost]}] \
        [llength $ports] $arcs [expr {[llength $lost] ? "; missing [lrange $lost 0 9]" : ""}]]
  }

  # A model written with several corners loaded takes the slow corner's
  # clock-to-output at every corner, so the corners must come out apart
  set means {}
  foreach corner $model_corners {
    set handle [open [lib_file $corner]]
    set delays [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\("[^"]*"\);\s*values\("([-0-9.eE]+)} [read $handle]]
    close $handle
    set sum 0.0
    foreach {match delay} $delays {
      set sum [expr {$sum + $delay}]
    }
    dict set means $corner [expr {[llength $delays] ? $sum / ([llength $delays] / 2) : ""}]
  }
  set found [expr {"" ni [dict values $means]}]
  verdict [expr {$found && [dict get $means ss] > [dict get $means tt] && [dict get $means tt] > [dict get $means ff]}] \
    model_corners [expr {$found ? [format "mean clock-to-output at the least load: SS %.1f, TT %.1f, FF %.1f ps" \
      [dict get $means ss] [dict get $means tt] [dict get $means ff]] : "no clock-to-output arc read in [dict keys $means]"}]
}

# ============================================================================
# Timing on the views against the flow
# ============================================================================

# Setup is judged at SS and hold at FF, and the other two are compared too
set headline {}
foreach corner $timing_corners {
  if {"views_$corner" ni $sessions} {
    continue
  }
  set views_ran [session_ran views_$corner]
  set flow_ran  [session_ran flow_$corner]
  if {!$views_ran || !$flow_ran} {
    continue
  }
  foreach name [list views_$corner flow_$corner] {
    set unmatched [session_lines $name UNMATCHED]
    verdict [expr {[llength $unmatched] == 0}] constraints_$name \
      [expr {[llength $unmatched] ? "names that match nothing: [lindex $unmatched 0]" : "every name matched"}]
    set missing_drivers [session_figure $name unannotated]
    set drivers [session_figure $name drivers]
    if {$missing_drivers ne "" && $drivers ne ""} {
      verdict [expr {$missing_drivers <= 0.01 * $drivers}] parasitics_$name \
        "$missing_drivers of about $drivers drivers without parasitics"
    }
  }
  foreach side {setup hold} {
    set views_slack [session_figure views_$corner ${side}_ps]
    set flow_slack  [session_figure flow_$corner ${side}_ps]
    if {$views_slack eq "" || $flow_slack eq ""} {
      continue
    }
    set apart [expr {abs($views_slack - $flow_slack)}]
    verdict [expr {$apart <= $slack_tolerance_ps}] ${side}_$corner \
      [format "views %.1f ps, flow %.1f ps, %.1f ps apart (at most %.1f)" $views_slack $flow_slack $apart $slack_tolerance_ps]
    if {($side eq "setup" && $corner eq "ss") || ($side eq "hold" && $corner eq "ff")} {
      lappend headline [format "%s at %s %.1f ps (flow %.1f ps)" $side [string toupper $corner] $views_slack $flow_slack]
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

set sections_run [expr {[llength $sessions] ? [join $sessions {, }] : "none"}]
puts "sessions: $sections_run in [expr {[clock seconds] - $check_start}] s"
foreach check $checks {
  if {$check ni {abstract models timing}} {
    report FAIL checks "unknown section $check in VIEWS_CHECKS"
  }
}
if {$failures > 0} {
  puts "VIEWS FAIL $failures items failed"
  exit 1
}
puts "VIEWS PASS [expr {[llength $headline] ? [join $headline {, }] : "sections: $checks"}]"
exit 0
