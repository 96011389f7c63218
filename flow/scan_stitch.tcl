# ----------------------------------------------------------------------------
# scan_stitch.tcl   Scan chains stitched by placement location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Scan flops by domain
# ============================================================================

array set domain_flops {core_clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![info exists domain_flops($source)]} {
    utl::error FLW 50 "scan flop [$inst getName] is clocked from '$source', not core_clk or reg_clk"
  }
  lassign [inst_location $inst] x y
  lappend domain_flops($source) [list $x $y $inst]
}

# ============================================================================
# Chain order
# ============================================================================

# A chain runs down the west half of its stripe and back up the east half,
# so it starts and ends near the north edge where the scan pins are
proc stripe_order {flops} {
  set by_x [lsort -integer -index 0 $flops]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set up   [lsort -integer -increasing -index 1 [lrange $by_x $half end]]
  return [concat $down $up]
}

# Core flops split into stripes of equal count, west to east
set chains {}
set core_flops [lsort -integer -index 0 $domain_flops(core_clk)]
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * $count / $scan_chains_core}]
  set last  [expr {($chain + 1) * $count / $scan_chains_core - 1}]
  lappend chains [stripe_order [lrange $core_flops $first $last]]
}
lappend chains [stripe_order $domain_flops(reg_clk)]

# ============================================================================
# Stitching
# ============================================================================

# Remove a driver whose every output lost its loads, and what fed only it
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  utl::info FLW 51 "removing [$driver getName], which drove only the scan outputs"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file [format "%-6s %-6s %s" chain order instance]
set scan_enable [$block findNet scan_en]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 52 "scan port of chain $chain is missing"
  }
  set previous [$scan_in getNet]
  set order 0
  foreach entry [lindex $chains $chain] {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file [format "%-6d %-6d %s" $chain $order [$inst getName]]
    incr order
  }

  # The chain's last output drives the scan output port
  set old_net [$scan_out getNet]
  $scan_out connect $previous
  remove_dead_driver $old_net
  utl::info FLW 53 "chain $chain: $order flops"
}
close $chain_file
