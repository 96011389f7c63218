# ----------------------------------------------------------------------------
# damage_views.tcl   Copies of the views with one fault each
# ----------------------------------------------------------------------------

# Deliberate test damage for the read-back's self-test. Each case is a
# folder of links to the views, with one view replaced or left out, and
# a file naming the item that the read-back must fail.
# Usage: tclsh tests/cases/damage_views.tcl VIEWS_DIR OUT_DIR

lassign $argv views_dir out_dir
set design    shikoku_idu
set lost_pin  cmd_valid
set period_cut 11.0
set folders   {gds lef netlist spef sdc lib}

proc new_case {name expect checks} {
  set case_dir $::out_dir/$name
  foreach folder $::folders {
    file mkdir $case_dir/$folder
    foreach file [glob -nocomplain -directory [file normalize $::views_dir/$folder] *] {
      file link -symbolic $case_dir/$folder/[file tail $file] $file
    }
  }
  foreach {suffix text} [list expect $expect checks $checks] {
    set handle [open $::out_dir/$name.$suffix w]
    puts $handle $text
    close $handle
  }
  return $case_dir
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc replace_view {case_dir view text} {
  file delete $case_dir/$view
  set handle [open $case_dir/$view w]
  puts -nonewline $handle $text
  close $handle
}

# ============================================================================
# Abstract without one signal pin
# ============================================================================

set case_dir [new_case lef_pin_removed abstract_pins abstract]
set text [read_text $views_dir/lef/$design.lef]
set start [string first "  PIN $lost_pin\n" $text]
set end   [string first "  END $lost_pin\n" $text]
if {$start < 0 || $end < 0} {
  puts "no pin $lost_pin in the abstract"
  exit 1
}
replace_view $case_dir lef/$design.lef [string replace $text $start [expr {$end + [string length "  END $lost_pin\n"] - 1}]]

# ============================================================================
# SS timing model without one pin
# ============================================================================

# The pin group is cut out up to its closing brace
set case_dir [new_case lib_pin_removed model_ss models]
set text [read_text $views_dir/lib/${design}_ss.lib]
if {![regexp -indices "\n\\s*pin\\s*\\(\"?$lost_pin\"?\\)\\s*\{" $text found]} {
  puts "no pin $lost_pin in the SS model"
  exit 1
}
set depth 1
set index [expr {[lindex $found 1] + 1}]
while {$depth > 0 && $index < [string length $text]} {
  switch -- [string index $text $index] {
    "\{" { incr depth }
    "\}" { incr depth -1 }
  }
  incr index
}
replace_view $case_dir lib/${design}_ss.lib [string replace $text [lindex $found 0] [expr {$index - 1}]]

# ============================================================================
# FF parasitics missing
# ============================================================================

set case_dir [new_case spef_missing files {abstract models}]
file delete $case_dir/spef/${design}_ff.spef

# ============================================================================
# SS constraints with a shorter core_clk period
# ============================================================================

# 11 ps off the period takes 11 ps off setup at SS, over the 5 ps allowed
set case_dir [new_case period_cut setup_ss timing]
set text [read_text $views_dir/sdc/${design}_func_ss.sdc]
if {![regexp -indices {create_clock -name core_clk -period ([0-9.]+)} $text -> found]} {
  puts "no core_clk period in the SS constraints"
  exit 1
}
set period [string range $text {*}$found]
replace_view $case_dir sdc/${design}_func_ss.sdc \
  [string replace $text {*}$found [format %.4f [expr {$period - $period_cut}]]]

puts "damaged views written to $out_dir"
