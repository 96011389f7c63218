# ----------------------------------------------------------------------------
# clock_slew.tcl   Clock pin slew by leaf net, one corner
# ----------------------------------------------------------------------------

# Run from the repository root:
#   SLEW_DB=build/shikoku_idu/6_final.odb SLEW_SPEF=build/shikoku_idu/6_final.spef \
#   SLEW_CORNER=TT openroad -no_init -no_splash -exit scripts/clock_slew.tcl
# Without SLEW_SPEF the tree stage's placement estimate is used. Only one
# corner is loaded, as the sign-off command times one corner a session.
# SLEW_REPORT names the report file and SLEW_LEAVES the leaves listed.

proc input_error {text} {
  puts "CLOCK SLEW ERROR $text"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build/shikoku_idu
}
source flow/common.tcl

set database [expr {[info exists ::env(SLEW_DB)] ? $::env(SLEW_DB) : "$build_dir/6_final.odb"}]
set spef     [expr {[info exists ::env(SLEW_SPEF)] ? $::env(SLEW_SPEF) : ""}]
set corner   [expr {[info exists ::env(SLEW_CORNER)] ? $::env(SLEW_CORNER) : "TT"}]
set leaves   [expr {[info exists ::env(SLEW_LEAVES)] ? $::env(SLEW_LEAVES) : 5}]
set output   [expr {[info exists ::env(SLEW_REPORT)] ? $::env(SLEW_REPORT) : ""}]

if {$corner ni {SS TT FF}} {
  input_error "SLEW_CORNER=$corner is not SS, TT or FF"
}
if {![string is integer -strict $leaves] || $leaves < 1} {
  input_error "SLEW_LEAVES=$leaves is not a positive count"
}
foreach input [concat $database $spef] {
  if {![file isfile $input]} {
    input_error "missing $input"
  }
}

source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner $vt_names] $macro_libs] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  input_error "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_constraints

if {$spef eq ""} {
  set_layer_parasitics
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement estimate"
} else {
  read_spef $spef
  set source $spef
}

# ============================================================================
# Slew at every clock sink that is not a tree buffer
# ============================================================================

# Registers, clock gates and macro clock pins, grouped by the net that
# drives them
set rows {}
set worst 0.0
set worst_pin ""
set sink_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set net_worst -1.0
  set net_pin ""
  set xs {}
  set ys {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      input_error "no timing pin for $name"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      input_error "no slew on $name"
    }
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
    incr sinks
    if {$slew > $net_worst} {
      set net_worst $slew
      set net_pin $name
    }
  }
  if {$sinks == 0} {
    continue
  }
  incr sink_count $sinks
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  lappend rows [list $net_worst [$net getName] $sinks $span $net_pin]
  if {$net_worst > $worst} {
    set worst $net_worst
    set worst_pin $net_pin
  }
}
if {$sink_count == 0} {
  input_error "no clock sink found on a CLOCK net"
}

# ============================================================================
# Report
# ============================================================================

set rows [lsort -real -decreasing -index 0 $rows]
set lines {}
lappend lines [format "%-24s %s" corner $corner]
lappend lines [format "%-24s %s" parasitics $source]
lappend lines [format "%-24s %10d" clock_sinks $sink_count]
lappend lines [format "%-24s %10.1f" "worst_clock_slew_[string tolower $corner]_ps" $worst]
lappend lines [format "%-24s %s" worst_clock_pin $worst_pin]
lappend lines ""
lappend lines [format "%-52s %6s %8s %9s  %s" leaf sinks span_um slew_ps "worst pin"]
foreach row [lrange $rows 0 [expr {$leaves - 1}]] {
  lassign $row slew name sinks span pin
  lappend lines [format "%-52s %6d %8.1f %9.1f  %s" $name $sinks $span $slew $pin]
}
set text [join $lines \n]
puts $text
if {$output ne ""} {
  set file [open $output w]
  puts $file $text
  close $file
}
