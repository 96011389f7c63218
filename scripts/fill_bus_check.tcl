# ----------------------------------------------------------------------------
# fill_bus_check.tcl   Fill bus pin positions and timing budgets
# ----------------------------------------------------------------------------

# Run from the repository root:
#   FILL_DB=build/shikoku_idu/6_final.odb openroad -no_init -no_splash -exit scripts/fill_bus_check.tcl
# FILL_SPEF reads extracted parasitics in place of the placement estimate,
# and FILL_CORNER (SS or FF) sets the corner.
# FILL_IN_BUDGET_PS, FILL_OUT_BUDGET_PS and FILL_THROUGH_BUDGET_PS may
# tighten the budgets, never relax them, and FILL_HOLD_MARGIN_PS (at least
# 0) raises the hold slack required.

# ============================================================================
# Budgets
# ============================================================================

# Room inside the block at 1,111 ps with 33 ps of setup uncertainty: a port
# path leaves 1,078 ps less the 390 ps outside, the stage-to-stage path all
# of 1,078 ps. With the constraints' 390 ps port delays a path meets its room
# at zero slack, so a tighter budget raises the slack required by the cut.
set room_port_ps    688.0
set room_through_ps 1078.0
set budgets [dict create \
  fill_in_to_west  [list FILL_IN_BUDGET_PS      $room_port_ps] \
  east_to_fill_out [list FILL_OUT_BUDGET_PS     $room_port_ps] \
  west_to_east     [list FILL_THROUGH_BUDGET_PS $room_through_ps]]

set fill_bits 288
set failures  0

proc result {passed item text} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-5s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

proc finish {} {
  if {$::failures > 0} {
    puts "FILL BUS FAIL $::failures item(s) failed"
    exit 1
  }
  puts "FILL BUS PASS"
  exit 0
}

foreach item [dict keys $budgets] {
  lassign [dict get $budgets $item] variable room
  set budget $room
  if {[info exists ::env($variable)]} {
    set budget $::env($variable)
    if {![string is double -strict $budget] || $budget > $room} {
      result 0 budgets "$variable=$budget is not a number at or below the specification's $room ps"
      finish
    }
  }
  dict set budgets $item [list $variable $room $budget]
}

# ============================================================================
# Inputs
# ============================================================================

set database build/shikoku_idu/6_final.odb
if {[info exists ::env(FILL_DB)]} {
  set database $::env(FILL_DB)
}
set sdc_file constraints/func.sdc
foreach input [list $database $sdc_file flow/settings.tcl] {
  if {![file isfile $input]} {
    result 0 input "missing $input"
  }
}
if {[info exists ::env(FILL_SPEF)] && $::env(FILL_SPEF) ne "" && ![file isfile $::env(FILL_SPEF)]} {
  result 0 input "missing $::env(FILL_SPEF)"
}
if {$failures > 0} {
  finish
}

# Kit and macro views of one corner, as the flow reads them
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build/shikoku_idu
}
source flow/settings.tcl
set corner SS
if {[info exists ::env(FILL_CORNER)]} {
  set corner $::env(FILL_CORNER)
}
if {$corner ni {SS FF}} {
  result 0 input "FILL_CORNER=$corner is neither SS nor FF"
  finish
}
foreach lib [concat [corner_libs $corner $vt_names] $macro_libs] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  result 0 input "$database holds no block"
  finish
}
set dbu  [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
if {$grid <= 0} {
  set grid 1
}
result 1 input "$database, manufacturing grid [expr {double($grid) / $dbu}] um"

# ============================================================================
# Pin positions
# ============================================================================

# Edge that a pin's first shape touches, and the shape's centre height
proc pin_place {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return [list missing 0 ""]
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [llength [[lindex $bpins 0] getBoxes]] == 0} {
    return [list unplaced 0 ""]
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set die [$block getDieArea]
  set edge inside
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  }
  set height [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list $edge $height [[$box getTechLayer] getName]]
}

set pairs [list [list fill_in_valid fill_out_valid]]
for {set bit 0} {$bit < $fill_bits} {incr bit} {
  lappend pairs [list "fill_in_data\[$bit\]" "fill_out_data\[$bit\]"]
}

set off_west    {}
set off_east    {}
set misaligned  {}
set other_layer {}
set worst_offset 0
foreach pair $pairs {
  lassign $pair input output
  lassign [pin_place $input]  input_edge  input_height  input_layer
  lassign [pin_place $output] output_edge output_height output_layer
  if {$input_edge ne "west"} {
    lappend off_west "$input ($input_edge)"
  }
  if {$output_edge ne "east"} {
    lappend off_east "$output ($output_edge)"
  }
  if {$input_edge eq "west" && $output_edge eq "east"} {
    set offset [expr {abs($input_height - $output_height)}]
    set worst_offset [expr {max($worst_offset, $offset)}]
    if {$offset > $grid} {
      lappend misaligned [format "%s %.3f um from %s" $output [expr {double($offset) / $dbu}] $input]
    }
    if {$input_layer ne $output_layer} {
      lappend other_layer "$input $input_layer, $output $output_layer"
    }
  }
}

set count [llength $pairs]
result [expr {[llength $off_west] == 0}] fill_in_west_edge \
  "[expr {$count - [llength $off_west]}] of $count fill_in pins on the west edge[expr {[llength $off_west] ? ", not [lindex $off_west 0]" : ""}]"
result [expr {[llength $off_east] == 0}] fill_out_east_edge \
  "[expr {$count - [llength $off_east]}] of $count fill_out pins on the east edge[expr {[llength $off_east] ? ", not [lindex $off_east 0]" : ""}]"
result [expr {[llength $misaligned] == 0 && [llength $off_west] == 0 && [llength $off_east] == 0}] fill_pin_heights \
  [format "%d of %d pairs at one height, largest offset %.3f um%s" [expr {$count - [llength $misaligned]}] $count \
     [expr {double($worst_offset) / $dbu}] [expr {[llength $misaligned] ? ", [lindex $misaligned 0]" : ""}]]
result [expr {[llength $other_layer] == 0}] fill_pin_layers \
  "[expr {$count - [llength $other_layer]}] of $count pairs on one layer[expr {[llength $other_layer] ? ", not [lindex $other_layer 0]" : ""}]"

# ============================================================================
# Timing
# ============================================================================

# A built tree is recognised by the tree builder's buffer names
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
source $platform_dir/setRC.tcl
tee -variable sdc_log [list source $sdc_file]
if {[info exists ::env(FILL_SPEF)] && $::env(FILL_SPEF) ne ""} {
  read_spef $::env(FILL_SPEF)
  set parasitics "parasitics from $::env(FILL_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
result 1 constraints "$sdc_file at $corner, [expr {$::clock_tree_built ? "propagated" : "ideal"} ] clocks, $parasitics"

set west_cells [get_cells -quiet {u_fill_west.*}]
set east_cells [get_cells -quiet {u_fill_east.*}]
set fill_in    [get_ports -quiet {fill_in_valid fill_in_data[*]}]
set fill_out   [get_ports -quiet {fill_out_valid fill_out_data[*]}]
foreach {name objects} [list u_fill_west $west_cells u_fill_east $east_cells fill_in $fill_in fill_out $fill_out] {
  if {[llength $objects] == 0} {
    result 0 stage_cells "no objects for $name"
    finish
  }
}

# Worst setup slack of one group, with every path ending in the named stage
# or launched from it
proc budget_paths {item from to stage_prefix stage_side} {
  lassign [dict get $::budgets $item] variable room budget
  set required [expr {$room - $budget}]
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    result 0 $item "no constrained path"
    return
  }
  set worst  ""
  set strays {}
  foreach path $paths {
    set slack_ps [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack_ps < $worst} {
      set worst $slack_ps
      set worst_end [get_full_name [$path pin]]
    }
    # A launch shows as the register output pin, after the clock network
    if {$stage_side eq "end"} {
      set far [get_full_name [$path pin]]
      set inside [string match "$stage_prefix*" $far]
    } else {
      set inside 0
      foreach pin [[$path path] pins] {
        set far [get_full_name $pin]
        if {[string match "$stage_prefix*/Q*" $far]} {
          set inside 1
          break
        }
      }
    }
    if {!$inside} {
      lappend strays $far
    }
  }
  set text [format "%d paths, worst slack %.1f ps at %s, uses %.1f of a %.1f ps budget" \
              [llength $paths] $worst $worst_end [expr {$room - $worst}] $budget]
  if {[llength $strays] > 0} {
    append text ", [llength $strays] paths leave the stage, for example [lindex $strays 0]"
  }
  result [expr {$worst >= $required && [llength $strays] == 0}] $item $text
}

# Worst hold slack of one group
set hold_margin_ps 0.0
if {[info exists ::env(FILL_HOLD_MARGIN_PS)]} {
  set hold_margin_ps $::env(FILL_HOLD_MARGIN_PS)
  if {![string is double -strict $hold_margin_ps] || $hold_margin_ps < 0} {
    result 0 budgets "FILL_HOLD_MARGIN_PS=$hold_margin_ps is not a number at or above 0"
    finish
  }
}

proc hold_paths {item from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay min -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    result 0 ${item}_hold "no constrained path"
    return
  }
  set path [lindex $paths 0]
  set slack_ps [expr {[$path slack] * 1e12}]
  result [expr {$slack_ps >= $::hold_margin_ps}] ${item}_hold \
    [format "worst hold slack %.1f ps at %s" $slack_ps [get_full_name [$path pin]]]
}

budget_paths fill_in_to_west  $fill_in    $west_cells u_fill_west. end
budget_paths east_to_fill_out $east_cells $fill_out   u_fill_east. start
budget_paths west_to_east     $west_cells $east_cells u_fill_east. end
hold_paths   fill_in_to_west  $fill_in    $west_cells
hold_paths   east_to_fill_out $east_cells $fill_out
hold_paths   west_to_east     $west_cells $east_cells

finish
