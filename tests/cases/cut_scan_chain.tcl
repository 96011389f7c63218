# ----------------------------------------------------------------------------
# cut_scan_chain.tcl   Netlist with one scan connection cut
# ----------------------------------------------------------------------------

# Deliberate test damage for the scan shift simulation: the scan input of
# the middle flop of chain 3 is disconnected, and the netlist written out.
# Usage: CUT_IN=DB.odb CUT_CHAINS=scan_chains.txt CUT_OUT=NETLIST.v
#        openroad -no_init -no_splash -exit tests/cases/cut_scan_chain.tcl

set chain 3

read_db $::env(CUT_IN)
set block [ord::get_db_block]

# Middle flop of the chain
set handle [open $::env(CUT_CHAINS) r]
set members {}
foreach line [lrange [split [string trimright [read $handle] \n] \n] 1 end] {
  lassign [regexp -all -inline {\S+} $line] number order name
  if {$number == $chain} {
    lappend members $name
  }
}
close $handle
if {[llength $members] == 0} {
  puts "chain $chain is not in $::env(CUT_CHAINS)"
  exit 1
}
set victim_name [string map {\\ {}} [lindex $members [expr {[llength $members] / 2}]]]

set victim ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $victim_name} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  puts "no instance $victim_name"
  exit 1
}

# Cut
[$victim findITerm SI] disconnect
puts "damaged: [$victim getName]/SI disconnected"

write_verilog $::env(CUT_OUT)
