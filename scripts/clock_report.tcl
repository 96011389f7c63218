# ----------------------------------------------------------------------------
# clock_report.tcl   core_clk insertion and skew at flops and macros
# ----------------------------------------------------------------------------

# Settings come from the environment:
#   CLOCK_DB            database with a built tree (default: the final one)
#   CLOCK_CORNERS       corners loaded in this session (default: ss ff)
#   SKEW_LIMIT_PS       default 80
#   INSERTION_LIMIT_PS  default 350
#   MACRO_CLOCK_PINS    expected macro clock pins (default 30)

source flow/common.tcl
source flow/post_place.tcl

set database        [stage_file CLOCK_DB           $build_dir/6_final.odb]
set corner_names    [stage_file CLOCK_CORNERS      $corner_names]
set skew_limit      [stage_file SKEW_LIMIT_PS      $skew_limit_ps]
set insertion_limit [stage_file INSERTION_LIMIT_PS $insertion_limit_ps]
set expected_pins   [stage_file MACRO_CLOCK_PINS   30]

read_corner_views
read_db $database
set ::clock_tree_built 1
read_constraints
set_layer_parasitics

# Routed wires are extracted; a database before routing gets the flow's
# own estimates, with clock wires on M5
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ============================================================================
# Sinks
# ============================================================================

# Flop clock pins of core_clk; clock gates are not sinks
set flop_pins {}
foreach pin [register_clock_pins core_clk] {
  if {![string match ICG* [[[$pin instance] cell] name]]} {
    lappend flop_pins $pin
  }
}

set macro_pins {}
foreach inst [block_macros] {
  set latency [dict get $macro_clock_latency [[$inst getMaster] getName]]
  foreach iterm [macro_clock_iterms $inst] {
    lappend macro_pins [list "[$inst getName]/[[$iterm getMTerm] getName]" [sta_pin $iterm] $latency]
  }
}

# ============================================================================
# Figures by corner
# ============================================================================

set failures {}
if {[llength $macro_pins] != $expected_pins} {
  lappend failures "[llength $macro_pins] macro clock pins found, $expected_pins expected"
}

puts [format "core_clk on %s, %d flop clock pins, %d macro clock pins, %s parasitics" \
  [file tail $database] [llength $flop_pins] [llength $macro_pins] $parasitics]
puts [format "limits: skew %.1f ps, insertion %.1f ps; a macro counts as pin arrival plus its latency" \
  $skew_limit $insertion_limit]

foreach corner $corner_names {
  set low  1e9
  set high -1e9
  set sum  0.0
  set missing 0
  foreach pin $flop_pins {
    set arrival [clock_arrival_ps $pin $corner]
    if {$arrival eq ""} {
      incr missing
      continue
    }
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum  [expr {$sum + $arrival}]
  }
  if {$missing > 0} {
    lappend failures "$corner: $missing flop clock pins have no clock arrival"
  }
  set flop_low  $low
  set flop_high $high
  set flop_mean [expr {$sum / max(1, [llength $flop_pins] - $missing)}]

  puts ""
  puts "Corner $corner"
  puts [format "  %-56s %9s %9s %9s %9s" "macro clock pin" "arrival" "latency" "counted" "to mean"]
  foreach entry $macro_pins {
    lassign $entry name pin latency
    set arrival [clock_arrival_ps $pin $corner]
    if {$arrival eq ""} {
      puts [format "  %-56s %9s" $name "no clock"]
      lappend failures "$corner: $name has no clock arrival"
      continue
    }
    set counted [expr {$arrival + $latency}]
    set low  [expr {min($low, $counted)}]
    set high [expr {max($high, $counted)}]
    puts [format "  %-56s %9.1f %9.1f %9.1f %9.1f" $name $arrival $latency $counted [expr {$counted - $flop_mean}]]
  }
  set skew [expr {$high - $low}]
  puts [format "  flops: earliest %.1f, mean %.1f, latest %.1f ps" $flop_low $flop_mean $flop_high]
  puts [format "  all sinks: earliest %.1f, latest %.1f ps" $low $high]
  puts [format "  FIGURE clock_skew_%s_ps %.1f" $corner $skew]
  puts [format "  FIGURE clock_insertion_%s_ps %.1f" $corner $high]
  if {$skew > $skew_limit} {
    lappend failures [format "%s: skew %.1f ps over %.1f ps" $corner $skew $skew_limit]
  }
  if {$high > $insertion_limit} {
    lappend failures [format "%s: insertion %.1f ps over %.1f ps" $corner $high $insertion_limit]
  }
}

puts ""
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "CLOCK FAIL $failure"
  }
  exit 1
}
puts "CLOCK PASS"
exit 0
