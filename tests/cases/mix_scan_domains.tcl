# ----------------------------------------------------------------------------
# mix_scan_domains.tcl   Chain list with a reg_clk flop in chain 0
# ----------------------------------------------------------------------------

# Deliberate test damage for the floorplan check's self-test: the first
# flop of chain 8 (reg_clk) is moved to the end of chain 0 (core_clk).
# Usage: tclsh tests/cases/mix_scan_domains.tcl IN OUT

lassign $argv input output

set handle [open $input r]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

set kept  {}
set moved ""
set last_order -1
foreach line $lines {
  lassign [regexp -all -inline {\S+} $line] chain order name
  if {$chain eq "8" && $order eq "0"} {
    set moved $name
    continue
  }
  if {$chain eq "0"} {
    set last_order [expr {max($last_order, $order)}]
  }
  lappend kept $line
}
if {$moved eq "" || $last_order < 0} {
  puts "no chain 0 or chain 8 in $input"
  exit 1
}
lappend kept [format "%-6d %-6d %s" 0 [expr {$last_order + 1}] $moved]

set handle [open $output w]
puts $handle [join $kept \n]
close $handle
puts "damaged: $moved moved from chain 8 to the end of chain 0"
