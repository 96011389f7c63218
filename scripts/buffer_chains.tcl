# ----------------------------------------------------------------------------
# buffer_chains.tcl   Register outputs behind deep buffer chains
# ----------------------------------------------------------------------------

# Run from the repository root:
#   CHAIN_DB=build/shikoku_idu/6_final.odb openroad -no_init -no_splash -exit scripts/buffer_chains.tcl
# Lists each register output whose fanout passes through CHAIN_DEPTH (4) or
# more buffers in series, with the loads at the end of its tree. Hold and
# clock buffers are not counted.

set database build/shikoku_idu/6_final.odb
if {[info exists ::env(CHAIN_DB)]} {
  set database $::env(CHAIN_DB)
}
set depth_limit 4
if {[info exists ::env(CHAIN_DEPTH)]} {
  set depth_limit $::env(CHAIN_DEPTH)
}
if {![file isfile $database]} {
  puts "CHAINS FAIL missing $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

proc is_data_buffer {inst} {
  set name [$inst getName]
  expr {[string match BUF* [[$inst getMaster] getName]]
        && ![string match hold* $name] && ![string match clk* $name]
        && ![string match *clock* $name] && ![string match delaybuf* $name]}
}

# Deepest buffer level and number of loads below a net
proc tree_below {net depth} {
  set deepest $depth
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[is_data_buffer $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [tree_below [$output getNet] [expr {$depth + 1}]] level count
      set deepest [expr {max($deepest, $level)}]
      incr loads $count
    } else {
      incr loads
    }
  }
  return [list $deepest $loads]
}

set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} {
    continue
  }
  foreach pin {Q QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [tree_below [$iterm getNet] 0] depth loads
    if {$depth >= $depth_limit} {
      lappend rows [list [$inst getName] $depth $loads]
    }
  }
}

foreach row [lsort -integer -decreasing -index 1 $rows] {
  puts [format "CHAIN %-48s depth %2d loads %4d" {*}$row]
}
puts "CHAINS [llength $rows] register outputs behind $depth_limit or more buffers"
