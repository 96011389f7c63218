# ----------------------------------------------------------------------------
# apply_cones.tcl   Stall counter cones, scan and clock into the database
# ----------------------------------------------------------------------------

# Sourced at the edit point of an ECO round, with the routed v1.0 database
# loaded. Reads the cone file written by cone_copy.py, and appends the nets
# whose pins change to ::eco_dirty_nets and the new instances to
# ::eco_new_insts.

namespace eval ::stall_eco {
  variable clock_buffers {}
  variable feeds {}
}

set cone_file    $::env(ECO_CONES)
set chain_input  $::env(ECO_CHAINS_IN)
set chain_output $::env(ECO_CHAINS_OUT)
set eco_prefix   stall_eco_

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $cone_file

# ============================================================================
# Snapshot of the start
# ============================================================================

# Pins of every net before the edits, so that every net whose pins change
# is found afterwards, whichever step changed it
proc net_pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pin_list $net]
}
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [[$inst getMaster] getName]
}
utl::info FLW 301 "start: [dict size $start_insts] instances, [dict size $start_pins] nets"

# ============================================================================
# Cells and connections
# ============================================================================

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 302 "no master $name"
  }
  return $master
}

# New registers become their scan twins, as scan_replace.tcl swaps the
# start's flops
set new_registers {}
foreach entry $eco_cells {
  lassign $entry name master register
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 303 "instance $name exists already"
  }
  if {$register} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      utl::error FLW 304 "new register $name has master $master, which has no scan twin here"
    }
    set master SDFHx${drive}_ASAP7_75t_$vt
    lappend new_registers $name
  }
  odb::dbInst_create $block [find_master $master] $name
}

proc reference_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set name [lindex $args 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 305 "no net at port [lindex $args 0]"
      }
      return [$bterm getNet]
    }
    pin {
      lassign $args inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 306 "cone input $inst_name is not in the database"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 307 "cone input $inst_name/$pin_name has no net"
      }
      return [$iterm getNet]
    }
  }
  utl::error FLW 308 "unknown net reference $kind"
}

foreach entry $eco_connections {
  set name [lindex $entry 0]
  set pin  [lindex $entry 1]
  set net  [reference_net {*}[lrange $entry 2 end]]
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 309 "$name has no pin $pin"
  }
  $iterm connect $net
}

# Start registers whose next state now comes from a new cone
set old_nets {}
foreach entry $eco_rewired_registers {
  set name [lindex $entry 0]
  set pin  [lindex $entry 1]
  set iterm [[$block findInst $name] findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net {*}[lrange $entry 2 end]]
}
utl::info FLW 310 "[llength $eco_cells] cells added ([llength $new_registers] registers), [llength $eco_rewired_registers] registers rewired"

# ============================================================================
# Dead gates
# ============================================================================

# A gate whose outputs drive nothing is removed, and so on up its cone.
# Registers, macros, clock cells, taps and ports stay.
proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed_cells {}
set queue $old_nets
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[net_has_loads $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[$driver isBlock] || [regexp {^(SDF|DFF|ICG|TAP)} $master] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set busy 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_has_loads [$iterm getNet]]} {
      set busy 1
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend inputs [$iterm getNet]
    }
  }
  if {$busy} {
    continue
  }
  lappend removed_cells [list [$driver getName] $master]
  odb::dbInst_destroy $driver
  lappend queue {*}$inputs
}
utl::info FLW 311 "[llength $removed_cells] gates removed that drove nothing"

# ============================================================================
# First positions
# ============================================================================

# Each new cell starts at the mean of the start pins on its nets, new
# neighbours counted at their current estimate, relaxed a few rounds. The
# legalizer then moves them onto free sites.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set new_insts {}
foreach entry $eco_cells {
  lappend new_insts [$block findInst [lindex $entry 0]]
}

# Seeds: a new register starts at the centre of the start registers of its
# own module (the name up to its last dot), so that a flag starts in the
# queue that forms it and the counters with the register port; a gate at
# the centre of the layout. Every new cell then moves to the weighted mean
# of the start pins and new neighbours on its nets, a few rounds.
proc is_register_inst {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

set module_points [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [is_register_inst $inst]
      && [regexp {^(.*)\.[^.]+$} [$inst getName] -> module]} {
    dict lappend module_points $module [inst_centre $inst]
  }
}

# Each net pulls a cell with a total weight of 1, shared by its other pins,
# so that a wide net such as the core reset (114 new loads) does not pull
# its gates away from their registers; in the first routed attempt 93
# counter gates sat in a channel beside the reset driver and left 1,247
# router violations there after 64 iterations.
set fixed_points [dict create]
set neighbours   [dict create]
set seeds        [dict create]
foreach inst $new_insts {
  set name [$inst getName]
  if {[is_register_inst $inst] && [regexp {^(.*)\.[^.]+$} $name -> module] && [dict exists $module_points $module]} {
    dict set seeds $name [point_centre [dict get $module_points $module]]
  }
  set points {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$pins < 1} {
      continue
    }
    set weight [expr {1.0 / $pins}]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $start_insts [$other_inst getName]]} {
        lappend points [list {*}[inst_centre $other_inst] $weight]
      } else {
        lappend others [list [$other_inst getName] $weight]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $weight]
    }
  }
  dict set fixed_points $name $points
  dict set neighbours $name $others
}

proc weighted_centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  set sum_w 0.0
  foreach point $points {
    lassign $point x y w
    set sum_x [expr {$sum_x + $w * $x}]
    set sum_y [expr {$sum_y + $w * $y}]
    set sum_w [expr {$sum_w + $w}]
  }
  return [list [expr {$sum_x / $sum_w}] [expr {$sum_y / $sum_w}]]
}

set core [$block getCoreArea]
set position [dict create]
foreach inst $new_insts {
  set name [$inst getName]
  if {[dict exists $seeds $name]} {
    dict set position $name [dict get $seeds $name]
  } else {
    dict set position $name [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    set points [dict get $fixed_points $name]
    foreach entry [dict get $neighbours $name] {
      lassign $entry other weight
      if {[dict exists $position $other]} {
        lappend points [list {*}[dict get $position $other] $weight]
      }
    }
    if {[llength $points] > 0} {
      dict set position $name [weighted_centre $points]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], int($x)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], int($y)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
utl::info FLW 324 "[llength $new_insts] new cells seeded from their nets ([dict size $seeds] registers from their module)"

# A global placement of the new cells alone spreads them from their seeds
# to a density near the block's own, with every start cell fixed. In r17
# every new register of a module started on one point and 812 of 903 new
# cells sat in one 20 um square, where the router kept 345 of its 586
# violations and the counter carry missed setup by 55 ps. The placer
# counts a fixed cell at the target density t, so new cells may fill
# t * (1 - f) of a bin whose start cells fill f. On the trial placements
# of r18 the densest 10 um bin that new cells fill read 0.79 at t = 0.62,
# 0.72 at t = 0.3 and 0.67 at t = 0.2.
set eco_gpl_density [stage_file ECO_GPL_DENSITY 0.20]
set fixed_for_gpl {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed_for_gpl $inst
  }
}
global_placement -skip_initial_place -density $eco_gpl_density
foreach inst $fixed_for_gpl {
  $inst setPlacementStatus PLACED
}
set gpl_position [dict create]
foreach inst $new_insts {
  dict set gpl_position [$inst getName] [inst_centre $inst]
}
utl::info FLW 327 "[llength $new_insts] new cells placed globally at density $eco_gpl_density with [llength $fixed_for_gpl] start cells fixed"

# ============================================================================
# Nearest copy of each start signal
# ============================================================================

# Release 1.0's repair buffered many start nets, so a signal that a new cell
# reads is often available from a buffer near the cell. Each new input on a
# start net moves to the nearest copy in that net's buffer tree, which keeps
# the new wires short and the new load off the original driver. Hold
# buffers carry a delayed copy and are left out.
proc buffer_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUFx} [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [$output getSigType] ne "CLOCK" && [lsearch -exact $copies $output] < 0} {
        lappend copies $output
        lappend queue $output
      }
    }
  }
  return $copies
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return ""
}

set copies_cache [dict create]
set retargeted 0
foreach inst $new_insts {
  lassign [inst_centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $start_pins [$net getName]]
        || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} {
      continue
    }
    if {![dict exists $copies_cache [$net getName]]} {
      dict set copies_cache [$net getName] [buffer_copies $net]
    }
    set best $net
    set best_distance 1e18
    foreach copy [dict get $copies_cache [$net getName]] {
      set centre [driver_centre $copy]
      if {$centre eq ""} {
        continue
      }
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $copy
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retargeted
    }
  }
}
utl::info FLW 325 "$retargeted new inputs moved to a nearer copy of their start signal"

# ============================================================================
# Scan
# ============================================================================

# Each new register joins the core_clk chain (0 to 7) of the nearest start
# scan flop, right after it; registers that share that flop follow one
# another, nearest first. The reg_clk chain (8) takes none.
set chain_rows {}
set file [open $chain_input]
# Names keep their backslashes, so lines are split as text, not as lists
foreach line [lrange [split [read $file] \n] 1 end] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 3} {
    lappend chain_rows $fields
  }
}
close $file

set anchors {}
foreach row $chain_rows {
  lassign $row chain order name
  if {$chain < 8} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 312 "scan flop $name of chain $chain is not in the database"
    }
    lappend anchors [list {*}[inst_centre $inst] $name]
  }
}

set followers [dict create]
foreach name $new_registers {
  lassign [inst_centre [$block findInst $name]] x y
  set best ""
  set best_distance 1e18
  foreach anchor $anchors {
    set distance [expr {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $anchor 2]
    }
  }
  dict lappend followers $best $name
}

# Scan enable from the nearest copy in its buffer tree
set scan_enable_copies [buffer_copies [$block findNet scan_en]]
proc nearest_copy {copies inst} {
  lassign [inst_centre $inst] x y
  set best [lindex $copies 0]
  set best_distance 1e18
  foreach copy $copies {
    set centre [driver_centre $copy]
    if {$centre eq ""} {
      continue
    }
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $copy
    }
  }
  return $best
}
set next_of [dict create]
set rows_by_chain [dict create]
foreach row $chain_rows {
  dict lappend rows_by_chain [lindex $row 0] [lindex $row 2]
}
set new_rows {}
dict for {chain names} $rows_by_chain {
  set order 0
  foreach name $names {
    lappend new_rows [list $chain $order $name]
    incr order
    if {![dict exists $followers $name]} {
      continue
    }

    # Nearest-first order from the anchor
    set here [inst_centre [$block findInst $name]]
    set left [dict get $followers $name]
    set ordered {}
    while {[llength $left] > 0} {
      set best 0
      set best_distance 1e18
      for {set index 0} {$index < [llength $left]} {incr index} {
        set centre [inst_centre [$block findInst [lindex $left $index]]]
        set distance [expr {abs([lindex $centre 0] - [lindex $here 0]) + abs([lindex $centre 1] - [lindex $here 1])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
      }
      lappend ordered [lindex $left $best]
      set here [inst_centre [$block findInst [lindex $left $best]]]
      set left [lreplace $left $best $best]
    }

    # The chain's next flop, or its scan output, moves behind the last new one
    set anchor [$block findInst $name]
    set position_in_chain [lsearch -exact $names $name]
    set after [lindex $names [expr {$position_in_chain + 1}]]
    if {$after ne ""} {
      set link [[$block findInst $after] findITerm SI]
    } else {
      set link [$block findBTerm "scan_out\[$chain\]"]
    }
    set previous [$link getNet]
    foreach new_name $ordered {
      set inst [$block findInst $new_name]
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect [nearest_copy $scan_enable_copies $inst]
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block ${eco_prefix}scan_[llength $new_rows]]
        [$inst findITerm QN] connect $previous
      }
      lappend new_rows [list $chain $order $new_name]
      incr order
    }
    $link disconnect
    $link connect $previous
  }
}

set file [open $chain_output w]
puts $file [format "%-6s %-6s %s" chain order instance]
foreach row $new_rows {
  puts $file [format "%-6d %-6d %s" {*}$row]
}
close $file
utl::info FLW 313 "[llength $new_registers] registers joined chains 0 to 7 behind [dict size $followers] start flops"

# ============================================================================
# Clock
# ============================================================================

# New registers clocked by core_clk itself hang on the ungated register
# tree (core_clk_regs) under the start's leaf rule: at most
# clock_leaf_sinks sinks within cts_cluster_diameter um on a leaf. They are
# grouped by position into groups of at most cts_cluster_size first. A group
# joins the nearest start leaf that can take it whole; otherwise it gets a
# leaf buffer of its own, of the nearest leaf driver's master and fed from
# that driver's input net, so that it sits at the same depth. Each tree net
# feeds at most two new leaves, so that no branch of the start's tree takes
# much more load.
set diameter [expr {$::cts_cluster_diameter * $dbu}]
foreach entry $eco_register_clocks {
  lassign $entry name clock origin
  if {$clock ne "core_clk" || $origin ne "PORT"} {
    utl::error FLW 314 "new register $name is clocked by $clock ($origin); only core_clk is handled"
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_core_clk_regs [$net getName]]} {
    lappend leaves $net
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 315 "no leaf of core_clk_regs found"
}

proc leaf_sinks {net} {
  lassign [clock_net_ends $net] driver sinks
  return [clock_pin_sinks $sinks]
}

# Halves along the longer side until each group fits the size
proc groups_of_size {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  lassign [point_span $points] axis length
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [concat [groups_of_size [lrange $points 0 [expr {$half - 1}]] $size] \
                 [groups_of_size [lrange $points $half end] $size]]
}

proc new_leaf {group leaves prefix} {
  set block [ord::get_db_block]
  lassign [point_centre $group] cx cy
  set candidates {}
  foreach leaf $leaves {
    set driver [lindex [clock_net_ends $leaf] 0]
    lassign [$driver getAvgXY] ok dx dy
    lappend candidates [list [expr {abs($dx - $cx) + abs($dy - $cy)}] $driver]
  }
  set feed NULL
  foreach candidate [lsort -real -index 0 $candidates] {
    set driver [lindex $candidate 1]
    set tree_net [[[$driver getInst] findITerm A] getNet]
    if {[dict exists $::stall_eco::feeds [$tree_net getName]]
        && [dict get $::stall_eco::feeds [$tree_net getName]] >= 2} {
      continue
    }
    set feed $driver
    break
  }
  set tree_net [[[$feed getInst] findITerm A] getNet]
  dict incr ::stall_eco::feeds [$tree_net getName]
  set name ${prefix}clock_leaf_[llength $::stall_eco::clock_buffers]
  lassign [new_clock_buffer [[[$feed getInst] getMaster] getName] $name] buffer net
  [$buffer findITerm A] connect $tree_net
  $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
  $buffer setPlacementStatus PLACED
  foreach point $group {
    [lindex $point 2] connect $net
  }
  lappend ::stall_eco::clock_buffers $name
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 316 [format "new leaf %s with %d sinks at (%.1f, %.1f) um, fed from %s" $name [llength $group] \
    [expr {$cx / $dbu}] [expr {$cy / $dbu}] [$tree_net getName]]
  return $net
}

set points {}
foreach name $new_registers {
  lassign [inst_centre [$block findInst $name]] x y
  lappend points [list [expr {int($x)}] [expr {int($y)}] [[$block findInst $name] findITerm CLK]]
}
set groups {}
foreach group [position_groups $points $diameter] {
  lappend groups {*}[groups_of_size $group $::cts_cluster_size]
}

set joined_leaves [dict create]
set pending {}
foreach group $groups {
  lassign [point_centre $group] cx cy
  set best NULL
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [clock_net_ends $leaf] driver sinks
    set sinks [clock_pin_sinks $sinks]
    if {[llength $sinks] + [llength $group] > $::clock_leaf_sinks} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
    if {$distance >= $best_distance || [lindex [point_span [concat $sinks $group]] 1] > $diameter} {
      continue
    }
    set best $leaf
    set best_distance $distance
  }
  if {$best eq "NULL"} {
    lappend pending $group
    continue
  }
  foreach point $group {
    [lindex $point 2] connect $best
    dict lappend joined_leaves [$best getName] [[[lindex $point 2] getInst] getName]
  }
}
foreach group $pending {
  new_leaf $group $leaves $eco_prefix
}
utl::info FLW 317 "[llength $groups] groups of new registers: [dict size $joined_leaves] joined start leaves, [llength $::stall_eco::clock_buffers] took new leaves"

# ============================================================================
# Leaf slew on the placement estimate
# ============================================================================

# A start leaf that took new sinks and then reads over the leaf limit at SS
# gives them back to a new leaf of their own
estimate_parasitics -placement
set over {}
dict for {leaf names} $joined_leaves {
  set worst 0.0
  foreach sink [leaf_sinks [$block findNet $leaf]] {
    set worst [expr {max($worst, [get_property [sta_pin [lindex $sink 2]] slew_max])}]
  }
  if {$worst > $::clock_leaf_slew_ps} {
    lappend over $leaf
  }
}
foreach leaf $over {
  set group {}
  foreach name [dict get $joined_leaves $leaf] {
    set iterm [[$block findInst $name] findITerm CLK]
    lassign [inst_centre [$block findInst $name]] x y
    $iterm disconnect
    lappend group [list [expr {int($x)}] [expr {int($y)}] $iterm]
  }
  new_leaf $group $leaves $eco_prefix
  dict unset joined_leaves $leaf
}
if {[llength $over] > 0} {
  estimate_parasitics -placement
}
set report [open $::build_dir/reports/eco_clock_leaves.txt w]
puts $report [format "%-44s %6s %6s %9s" leaf sinks new "slew_ss"]
foreach leaf [concat [dict keys $joined_leaves] [lmap name $::stall_eco::clock_buffers {string cat $name _out}]] {
  set net [$block findNet $leaf]
  set sinks [leaf_sinks $net]
  set worst 0.0
  foreach sink $sinks {
    set worst [expr {max($worst, [get_property [sta_pin [lindex $sink 2]] slew_max])}]
  }
  set added [expr {[dict exists $joined_leaves $leaf] ? [llength [dict get $joined_leaves $leaf]] : [llength $sinks]}]
  puts $report [format "%-44s %6d %6d %9.1f" $leaf [llength $sinks] $added $worst]
  if {$worst > $::clock_leaf_slew_ps} {
    utl::warn FLW 318 [format "leaf %s reads %.1f ps at SS, over %.1f ps" $leaf $worst $::clock_leaf_slew_ps]
  }
}
close $report
utl::info FLW 319 "[llength $over] start leaves gave their new sinks back; leaves in reports/eco_clock_leaves.txt"

# ============================================================================
# Repair of the new logic
# ============================================================================

# Start cells keep their places and masters, and start nets without a new
# pin keep their buffering, so repair works only where the ECO changed the
# netlist. The placement estimate reads hold at FF about 10 ps worse than
# the extraction on the start design (r15: -5.2 against +4.5 ps), so it is
# not used to judge start paths. The flags are cleared afterwards, since
# odb refuses to touch a held instance or net later in the round.
set eco_cone_setup_margin 40
set eco_cone_hold_margin  15
set eco_cell_pad_sites    1

proc legalize_new_cells {start_insts} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  utl::info FLW 321 "new cells legalized with [llength $held] start cells locked"
}

set touched_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pin_list $net]} {
    dict set touched_nets $name 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
utl::info FLW 320 "repair held away from [llength $held_nets] start nets; [dict size $touched_nets] nets open to it"

# The new cells gather round the register port, where the first routed
# attempt put 229 of them in one 10 um square on top of the start cells and
# left 12,063 router violations after the first iteration. One site of
# padding each side spreads them.
set padded {}
foreach inst $new_insts {
  lappend padded {*}[get_cells [$inst getName]]
}
foreach name $::stall_eco::clock_buffers {
  lappend padded {*}[get_cells $name]
}
set_placement_padding -instances $padded -left $eco_cell_pad_sites -right $eco_cell_pad_sites
utl::info FLW 326 "[llength $padded] new cells legalized with $eco_cell_pad_sites sites of padding each side"

legalize_new_cells $start_insts
estimate_parasitics -placement
repair_design -slew_margin $::repair_slew_margin
repair_timing -setup -setup_margin $eco_cone_setup_margin -max_passes 50 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $eco_cone_hold_margin -max_buffer_percent $::hold_buffer_limit_pct \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

foreach net $held_nets {
  $net setDoNotTouch 0
}

# A start cell that repair resized takes its master back, since a start
# cell keeps its place and a new outline could overlap a neighbour
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] && [[$inst getMaster] getName] ne [dict get $start_insts $name]} {
    $inst swapMaster [find_master [dict get $start_insts $name]]
    incr restored
  }
}
utl::info FLW 323 "$restored start cells resized by repair took their masters back"
legalize_new_cells $start_insts
estimate_parasitics -placement
report_stage_timing eco_cones_placed

# ============================================================================
# Round lists
# ============================================================================

set added_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend added_insts [$inst getName]
  }
}
set dirty {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pin_list $net]} {
    lappend dirty $name
  }
}
lappend ::eco_new_insts {*}$added_insts
lappend ::eco_dirty_nets {*}$dirty

# Displacement by the legalizer from the global placement
set displaced 0.0
set displaced_name ""
dict for {name centre} $gpl_position {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign [inst_centre $inst] x y
  set distance [expr {(abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])) / double($dbu)}]
  if {$distance > $displaced} {
    set displaced $distance
    set displaced_name $name
  }
}
utl::info FLW 328 [format "largest move by legalization from the global placement: %.1f um (%s)" $displaced $displaced_name]

# The new cells' placement is judged before any routing: a bin that holds
# a new cell may be no denser than the limit (reports/eco_placement.txt)
set eco_density_limit [stage_file ECO_DENSITY_LIMIT 0.70]
set placement_failed [::eco_place::report $added_insts $::build_dir/reports/eco_placement.txt $eco_density_limit]
set file [open $::build_dir/reports/eco_placement.txt a]
puts $file [format "%-30s %.1f um (%s)" largest_legalization_move $displaced $displaced_name]
close $file
if {$placement_failed} {
  utl::error FLW 329 "the new cells' placement fails its report (reports/eco_placement.txt)"
}

set report [open $::build_dir/reports/eco_cone_cells.txt w]
puts $report "# added"
foreach name [lsort $added_insts] {
  puts $report "$name [[[$block findInst $name] getMaster] getName]"
}
puts $report "# removed"
foreach entry [lsort -index 0 $removed_cells] {
  puts $report [join $entry " "]
}
close $report
utl::info FLW 322 "[llength $added_insts] instances added, [llength $removed_cells] removed, [llength $dirty] nets to route again"
