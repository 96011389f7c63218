# ----------------------------------------------------------------------------
# post_place.tcl   Corners, settings and helpers after placement
# ----------------------------------------------------------------------------

# ============================================================================
# Corners
# ============================================================================

# Setup is judged at SS and hold at both corners. The macros have a
# typical view only, and the same file stands in at both corners.
set corner_names   {ss ff}
set corner_library {ss SS ff FF}

proc read_corner_views {} {
  source $::platform_dir/liberty_suppressions.tcl
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners {*}$::corner_names
  foreach corner $::corner_names {
    set kit_corner [dict get $::corner_library $corner]
    foreach lib [concat [corner_libs $kit_corner $::vt_names] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Input and output files of a stage, from the environment or the build folder
proc stage_file {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

# ============================================================================
# Clock tree
# ============================================================================

# Internal clock latency assumed for each macro, in ps. The tree reaches
# the macro's clock pins earlier by this amount.
set macro_clock_latency {
  fakeregfile_64x64  60
  fakeram_256x64     80
  fakeregfile_32x46  50
}
set macro_clock_pins {clk rclk wclk}

# SLVT buffers and gates in the tree: with LVT the tree reached 419 ps
# at SS, over the 350 ps insertion limit
set cts_root_buffer       BUFx12f_ASAP7_75t_SL
set cts_buffers           {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_clock_gate        ICGx2_ASAP7_75t_SL
# Leaf clusters of at most 20 sinks within 50 um. A diameter of 30 um (r10's
# first tree) took the skew at SS from 52.9 to 81.3 ps, over the limit.
set cts_cluster_size      20
set cts_cluster_diameter  50
# Registers more than 45 ps before the latest one at SS are brought later.
# In r10's tree one register hung on a branch net at 223.6 ps, 70.8 ps
# before the latest, and took the skew to 85.3 ps; moved to a leaf, the
# skew was 59.4 ps.
set clock_early_window_ps 45.0
set clock_delay_step_ps   20.0
set clock_delay_buffer    BUFx8_ASAP7_75t_SL
set clock_delay_rounds    2
# Slew at the register clock pins, at SS on this stage's estimate, above
# which a leaf is regrouped. Over r14's 580 leaves the routed TT slew came
# out up to 19% over this figure (a short leaf read 37.7 ps here and 44.7 ps
# extracted at TT), so 50 ps keeps a leaf under the 60 ps limit. r13's
# failing leaf read 70.0 ps here. A leaf that takes another's sinks may
# hold up to 25 of them, five over the cluster size.
set clock_leaf_slew_ps    50.0
set clock_leaf_sinks      25
set clock_regroup_rounds  2

# Buffer at the clock pins, so that the port's driver sees one input
# and not the wire to the tree's root in the middle of the die
set port_clock_buffer     BUFx16f_ASAP7_75t_SL

# Macro clock taps: tap and feed buffers, first estimate of their delay
# (ps), wire delay per um, rounds and the tolerance that ends them. Each
# macro clock pin loads 25 fF, so the tap buffer is a large one.
set tap_buffer            BUFx16f_ASAP7_75t_SL
set feed_buffer           BUFx4_ASAP7_75t_SL
set tap_estimate_ps       40.0
set tap_wire_ps_per_um    0.20
set tap_rounds            4
set tap_tolerance_ps      6.0

set skew_limit_ps         80.0
set insertion_limit_ps    350.0

# ============================================================================
# Timing repair
# ============================================================================

# Setup repair after the tree and at global route. On the tree of r05
# (80,000 cells, both corners loaded) 30 passes took 49 s and took the
# worst slack from -132.3 ps to +0.8 ps, so both stages repair by default;
# a pass count of 0 skips it. The tree stage repairs to a margin that the
# routing parasitics take back.
set cts_setup_margin      20
set cts_hold_margin       10
set cts_repair_passes     [stage_file CTS_REPAIR_PASSES 100]
set cts_repair_tns_pct    [stage_file CTS_REPAIR_TNS 5]
set hold_buffer_limit_pct 10.0
# Slew repair aims this far inside the limit: after r08's repair at global
# route the sign-off command still found 648 pins over 0.32 ns at SS on
# the routed wires (worst 0.428 ns)
set repair_slew_margin    20
set grt_repair_passes     [stage_file GRT_REPAIR_PASSES 100]
set grt_repair_tns_pct    [stage_file GRT_REPAIR_TNS 10]
# Setup margin at global route. On r10 the worst path at sign-off (the
# instruction buffer's read_valid into the sequencer's dec_op0) read +24.1
# ps on the global-route estimate and -21.9 ps extracted. With the layer
# capacitance calibrated (layer_cap_scale) the estimate reads -6.4 ps, and
# the margin covers the 15.5 ps left and the spread of single nets
# (runs/r11_timing_correlation.rst).
set grt_setup_margin      40
# Hold margin at global route, above the 8 ps hold uncertainty; the macro
# input pins' hold checks are the library's and take no derate
set grt_hold_margin       15
set grt_repair_rounds     [stage_file GRT_REPAIR_ROUNDS 2]

# ECO on the routed database, against extracted parasitics
set eco_setup_margin      [stage_file ECO_SETUP_MARGIN 5]
set eco_hold_margin       [stage_file ECO_HOLD_MARGIN 5]
set eco_rounds            [stage_file ECO_ROUNDS 3]
set eco_path_count        [stage_file ECO_PATH_COUNT 200]

# ============================================================================
# Routing and fill
# ============================================================================

# Global routing capacity left to the detailed router, by layer
set grt_layer_adjustments {
  M2 0.50
  M3 0.30
  M4 0.20
  M5 0.15
  M6 0.10
  M7 0.10
}
set grt_congestion_rounds [stage_file GRT_CONGESTION_ROUNDS 15]
set droute_end_iteration  [stage_file DROUTE_END_ITER 64]
# Each threshold flavour has its own implant, so each has its own fillers
set fill_cells            {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                           FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ============================================================================
# Pins and arrivals
# ============================================================================

proc macro_clock_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $::macro_clock_pins} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Register clock pins of a clock, macros left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$pin instance] cell] name] ni $::macro_names} {
      lappend pins $pin
    }
  }
  return $pins
}

# Latest rising clock arrival at a pin in one corner, in ps; empty if none.
# The timer updates its arrivals on a slack query first.
proc clock_arrival_ps {pin corner} {
  sta::worst_slack_cmd max
  set arrival ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]} {
        continue
      }
      if {$path_corner ne $corner} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
    $paths finish
  }
  return $arrival
}

proc mean_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival_ps $pin $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / max(1, $count)}]
}

proc macro_pin_arrival {inst corner} {
  set latest ""
  foreach iterm [macro_clock_iterms $inst] {
    set arrival [clock_arrival_ps [sta_pin $iterm] $corner]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

# ============================================================================
# Macro clock taps
# ============================================================================

# Nets of a clock's tree above the clock gates, each with the driving
# buffer's output pin, its position and its arrival at SS; the port's own
# net is left out
proc ungated_tree_nets {clock} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [$block findNet $clock]]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUFx* [[$inst getMaster] getName]] || [string match macro_clock_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend found [list [$next getName] $output $x $y [clock_arrival_ps [sta_pin $output] ss]]
      lappend queue $next
    }
  }
  return $found
}

# A macro's clock pins load 50 fF, which a long wire makes slow, and a
# long wire on a tree net slows the flops below it. So each macro gets two
# buffers: a feed beside the tree buffer that drives it, which adds one
# small input to the tree net, and a large tap beside the macro's pins.
proc place_beside {buffer inst} {
  lassign [$inst getLocation] x y
  $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
}

proc macro_pin_position {inst} {
  set x 0.0
  set y 0.0
  set iterms [macro_clock_iterms $inst]
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {int($x / [llength $iterms])}] [expr {int($y / [llength $iterms])}]]
}

# Outside the macro's halo, on the side of its pins
proc tap_position {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lassign [macro_pin_position $inst] pin_x pin_y
  set gap [expr {round(($::macro_halo + 0.5) * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - round(1.0 * $dbu)}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  return [list [expr {int($x)}] $pin_y]
}

# Driver and sinks of a clock net; sinks as {x y iterm}
proc clock_net_ends {net} {
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $x $y $iterm]
    }
  }
  return [list $driver $sinks]
}

# Net at the top of a leaf's chain of tree buffers: the clock gate's
# output, or the clock's own net
proc clock_tree_root {net} {
  while {1} {
    lassign [clock_net_ends $net] driver sinks
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
}

# Sinks that are not tree buffers
proc clock_pin_sinks {sinks} {
  set pins {}
  foreach sink $sinks {
    set master [[[lindex $sink 2] getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      lappend pins $sink
    }
  }
  return $pins
}

proc point_centre {points} {
  set cx 0.0
  set cy 0.0
  foreach point $points {
    set cx [expr {$cx + [lindex $point 0]}]
    set cy [expr {$cy + [lindex $point 1]}]
  }
  return [list [expr {$cx / [llength $points]}] [expr {$cy / [llength $points]}]]
}

# Longer side of the points' box, and its length
proc point_span {points} {
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$width >= $height ? [list 0 $width] : [list 1 $height]}]
}

# Cut at the widest gap between sorted positions along the longer side
proc cut_at_widest_gap {points} {
  lassign [point_span $points] axis length
  set points [lsort -integer -index $axis $points]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $points]} {incr index} {
    set gap [expr {[lindex $points $index $axis] - [lindex $points [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [list [lrange $points 0 [expr {$cut - 1}]] [lrange $points $cut end]]
}

# Groups no wider than the diameter, cut recursively at the widest gap
proc position_groups {points diameter} {
  if {[llength $points] < 2 || [lindex [point_span $points] 1] <= $diameter} {
    return [list $points]
  }
  set groups {}
  foreach part [cut_at_widest_gap $points] {
    lappend groups {*}[position_groups $part $diameter]
  }
  return $groups
}

# Clock leaves are regrouped by position, tree buffers among their sinks
# left in place. The tree builder fills its
# clusters to their size in its own order and puts the sinks left over
# into the last one, wherever they stand; in r13 that left one in_clk leaf
# with 15 sinks at x 121 to 127 um and 2 at x 41 um (68.1 ps at TT). A
# leaf whose sinks span more than the diameter is cut at the widest gaps
# until each group fits it, and a leaf whose register pins are over
# limit_ps at the widest gap once. The group nearest the driver stays.
# Another group joins the nearest leaf below the same clock gate that
# stays within the diameter and size_limit sinks, or else gets a buffer
# of the driver's master at its centre, fed from the input net of the
# nearest leaf driver below that gate, so that its level is unchanged.
# Returns the number of groups moved.
proc regroup_clock_leaves {clock limit_ps diameter_um size_limit} {
  set block    [ord::get_db_block]
  set diameter [expr {$diameter_um * [$block getDbUnitsPerMicron]}]

  # Worst register pin slew of each leaf
  set leaf_slew {}
  foreach pin [register_clock_pins $clock] {
    set name [[[sta::sta_to_db_pin $pin] getNet] getName]
    set slew [get_property $pin slew_max]
    if {![dict exists $leaf_slew $name] || $slew > [dict get $leaf_slew $name]} {
      dict set leaf_slew $name $slew
    }
  }

  # Leaves driven by tree buffers, by the net at the top of their chain
  set leaves {}
  foreach name [dict keys $leaf_slew] {
    set net [$block findNet $name]
    lassign [clock_net_ends $net] driver sinks
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict set leaves $name [clock_tree_root $net]
  }

  set moved 0
  foreach name [lsort [dict keys $leaves]] {
    set net  [$block findNet $name]
    set root [dict get $leaves $name]
    lassign [clock_net_ends $net] driver sinks
    set sinks [clock_pin_sinks $sinks]
    if {[llength $sinks] < 2} {
      continue
    }
    set slow [expr {[dict get $leaf_slew $name] > $limit_ps}]
    set groups [position_groups $sinks $diameter]
    if {[llength $groups] == 1} {
      if {!$slow} {
        continue
      }
      set groups [cut_at_widest_gap $sinks]
    }

    # The group nearest the driver keeps it
    lassign [$driver getAvgXY] ok driver_x driver_y
    set keep 0
    set nearest 1e18
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [point_centre [lindex $groups $index]] cx cy
      set distance [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set keep $index
      }
    }

    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $keep} {
        continue
      }
      set group [lindex $groups $index]
      lassign [point_centre $group] cx cy

      # Nearest other leaf of the same gate that takes the group
      set target NULL
      set target_distance 1e18
      set feed NULL
      set feed_distance 1e18
      dict for {other other_root} $leaves {
        if {$other eq $name || $other_root ne $root} {
          continue
        }
        set other_net [$block findNet $other]
        lassign [clock_net_ends $other_net] other_driver other_sinks
        lassign [$other_driver getAvgXY] ok ox oy
        set distance [expr {abs($cx - $ox) + abs($cy - $oy)}]
        if {$distance < $feed_distance} {
          set feed_distance $distance
          set feed $other_driver
        }
        set joined [concat [clock_pin_sinks $other_sinks] $group]
        if {[llength $other_sinks] + [llength $group] <= $size_limit
            && [lindex [point_span $joined] 1] <= $diameter
            && $distance < $target_distance} {
          set target_distance $distance
          set target $other_net
        }
      }

      if {$target ne "NULL"} {
        set out $target
        set action "to [$target getName]"
      } else {
        if {$feed eq "NULL" || [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}] <= $feed_distance} {
          set feed $driver
        }
        set inst  [$driver getInst]
        set clone_name [$inst getName]_group$index
        set clone [odb::dbInst_create $block [$inst getMaster] $clone_name]
        [$clone findITerm A] connect [[[$feed getInst] findITerm A] getNet]
        set out [odb::dbNet_create $block ${clone_name}_out]
        $out setSigType CLOCK
        [$clone findITerm Y] connect $out
        $clone setLocation [expr {int($cx)}] [expr {int($cy)}]
        $clone setPlacementStatus PLACED
        set action "to new buffer $clone_name fed from [[[[$feed getInst] findITerm A] getNet] getName]"
      }
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $out
      }
      incr moved
      set dbu [$block getDbUnitsPerMicron]
      utl::info FLW 111 [format "clock leaf %s (%s): %d of %d sinks at (%.1f, %.1f) um %s" \
        $name [expr {$slow ? "slow" : "wide"}] [llength $group] [llength $sinks] \
        [expr {$cx / $dbu}] [expr {$cy / $dbu}] $action]
    }
  }
  return $moved
}

# Leaves whose registers arrive more than window_ps before the latest
# register get a buffer after their driver, and early registers on a
# branch move to the nearest leaf below it. Rounds go on until none is
# early or each early leaf would pass the latest by one more buffer.
proc delay_early_leaves {clock window_ps step_ps buffer rounds refresh} {
  set block [ord::get_db_block]
  set ::clock_delay_count 0
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrivals {}
    set pin_arrival {}
    foreach pin [register_clock_pins $clock] {
      set arrival [clock_arrival_ps $pin ss]
      if {$arrival ne ""} {
        lappend arrivals [list $arrival [get_full_name [get_nets -of_objects $pin]]]
        dict set pin_arrival [get_full_name $pin] $arrival
      }
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 0}]]
    set low  {}
    set high {}
    foreach entry $arrivals {
      lassign $entry arrival net_name
      if {![dict exists $low $net_name]} {
        dict set low  $net_name $arrival
        dict set high $net_name $arrival
      }
      dict set low  $net_name [expr {min([dict get $low $net_name], $arrival)}]
      dict set high $net_name [expr {max([dict get $high $net_name], $arrival)}]
    }
    # A leaf is delayed only while its last register stays a step short
    # of the latest one
    set early {}
    dict for {net_name arrival} $low {
      if {$arrival < $latest - $window_ps && [dict get $high $net_name] < $latest - $step_ps} {
        dict set early $net_name 1
      }
    }
    if {[dict size $early] == 0} {
      break
    }
    foreach net_name [dict keys $early] {
      set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
      if {$net eq "NULL"} {
        set net [$block findNet $net_name]
      }
      if {$net eq "NULL"} {
        utl::warn FLW 114 "early clock net $net_name not found in the database"
        continue
      }
      set driver   NULL
      set children {}
      set sinks    {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          continue
        }
        set child_net NULL
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            set child_net [$output getNet]
          }
        }
        if {$child_net ne "NULL"} {
          lappend children [list [$iterm getInst] $child_net]
        } else {
          lappend sinks $iterm
        }
      }
      if {$driver eq "NULL"} {
        continue
      }

      # On a branch, early registers move down to the nearest child's net
      if {[llength $children] > 0} {
        foreach iterm $sinks {
          set pin_name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          if {![dict exists $pin_arrival $pin_name] || [dict get $pin_arrival $pin_name] >= $latest - $window_ps} {
            continue
          }
          lassign [$iterm getAvgXY] ok x y
          set best {}
          set best_distance 1e18
          foreach child $children {
            lassign [[lindex $child 0] getLocation] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [lindex $child 1]
            }
          }
          $iterm disconnect
          $iterm connect $best
          incr inserted
          utl::info FLW 115 "[[$iterm getInst] getName] moved from branch $net_name to [$best getName]"
        }
        continue
      }
      set name  [format "clock_delay_%d" [incr ::clock_delay_count]]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
      set feed  [odb::dbNet_create $block ${name}_in]
      $feed setSigType CLOCK
      $driver disconnect
      $driver connect $feed
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $net
      $delay setLocation {*}[[$driver getInst] getLocation]
      $delay setPlacementStatus PLACED
      incr inserted
    }
    uplevel #0 $refresh
    utl::info FLW 113 [format "round %d: %d early clock nets, latest register at %.1f ps" \
      $round [dict size $early] $latest]
  }
  return $inserted
}

proc new_clock_buffer {master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # A net named as an instance makes the written netlist illegal Verilog
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return [list $buffer $net]
}

# Connect a macro's clock pins to its tap, creating tap and feed on the
# first call, and feed them from the tree net whose driver arrival plus
# the tap delay comes nearest the wanted arrival
proc hang_macro_clock {inst tree_nets target tap_delay} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set name  [$inst getName]
  if {![dict exists $::macro_taps $name]} {
    set index [dict size $::macro_taps]
    lassign [new_clock_buffer $::tap_buffer macro_clock_tap_$index] tap tap_net
    lassign [new_clock_buffer $::feed_buffer macro_clock_feed_$index] feed feed_net
    lassign [tap_position $inst] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $feed_net
    foreach iterm [macro_clock_iterms $inst] {
      $iterm connect $tap_net
    }
    dict set ::macro_taps $name [list $feed ""]
  }
  lassign [dict get $::macro_taps $name] feed
  lassign [macro_pin_position $inst] pin_x pin_y

  set best ""
  set best_score 1e9
  foreach candidate $tree_nets {
    lassign $candidate net_name driver x y driver_arrival
    if {$driver_arrival eq ""} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set estimate [expr {$driver_arrival + $tap_delay + $::tap_wire_ps_per_um * $distance}]
    set score [expr {abs($estimate - $target) + 0.02 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best [list $net_name $driver $driver_arrival $distance]
    }
  }
  connect_tap $name $best
  dict set ::macro_taps $name [list $feed $best]
}
set macro_taps {}

proc connect_tap {macro_name choice} {
  lassign $choice net_name driver
  set feed  [lindex [dict get $::macro_taps $macro_name] 0]
  set input [$feed findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [[ord::get_db_block] findNet $net_name]
  place_beside $feed [$driver getInst]
}

# Delay from the feeding driver's output to the macro pins, less the wire
# estimate, so that the next round can choose again
proc tap_delay_measured {inst corner} {
  lassign [dict get $::macro_taps [$inst getName]] buffer choice
  lassign $choice net_name driver driver_arrival distance
  set arrival [macro_pin_arrival $inst $corner]
  set driver_now [clock_arrival_ps [sta_pin $driver] $corner]
  return [expr {$arrival - $driver_now - $::tap_wire_ps_per_um * $distance}]
}

# ============================================================================
# Reports
# ============================================================================

proc master_area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The resizer names its hold buffers hold<N>, and the names survive the
# later stages
proc hold_buffer_share {} {
  set block [ord::get_db_block]
  set hold_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + [master_area_um2 [$inst getMaster]]}]
      incr count
    }
  }
  set cell_area 0.0
  foreach inst [std_cells] {
    if {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
      set cell_area [expr {$cell_area + [master_area_um2 [$inst getMaster]]}]
    }
  }
  return [list $count $hold_area $cell_area [expr {100.0 * $hold_area / max(1e-9, $cell_area)}]]
}

# Insertion and skew of core_clk over registers and macro pins, macros
# counted as pin arrival plus assumed latency, in each corner
proc report_clock_figures {stage} {
  set report [open $::build_dir/reports/${stage}_clock.txt w]
  set registers [register_clock_pins core_clk]
  foreach corner $::corner_names {
    set low 1e9
    set high -1e9
    foreach pin $registers {
      set arrival [clock_arrival_ps $pin $corner]
      if {$arrival eq ""} {
        continue
      }
      set low  [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    set register_low  $low
    set register_high $high
    foreach inst [block_macros] {
      set latency [dict get $::macro_clock_latency [[$inst getMaster] getName]]
      foreach iterm [macro_clock_iterms $inst] {
        set arrival [clock_arrival_ps [sta_pin $iterm] $corner]
        if {$arrival eq ""} {
          puts $report "$corner [$inst getName]/[[$iterm getMTerm] getName] has no clock"
          continue
        }
        set low  [expr {min($low, $arrival + $latency)}]
        set high [expr {max($high, $arrival + $latency)}]
      }
    }
    puts $report [format "%-4s registers %7.1f to %7.1f ps   with macros %7.1f to %7.1f ps   skew %6.1f ps   insertion %6.1f ps" \
      $corner $register_low $register_high $low $high [expr {$high - $low}] $high]
  }
  close $report
  puts [read [set file [open $::build_dir/reports/${stage}_clock.txt]]]
  close $file
}

# Clock pin slew at SS and at TT, where the sign-off command judges it, on
# a stage's extracted parasitics, or on the placement estimate when spef
# is empty. Each corner is timed in a session of its
# own (scripts/clock_slew.tcl), since the stages load no TT views.
proc report_clock_slew {stage database spef} {
  foreach corner {SS TT} {
    set report $::build_dir/reports/${stage}_clock_slew_[string tolower $corner].txt
    file delete $report
    set status [catch {
      exec env SLEW_DB=$database SLEW_SPEF=$spef SLEW_CORNER=$corner SLEW_REPORT=$report \
        THREADS=$::thread_count openroad -no_init -no_splash -exit scripts/clock_slew.tcl
    } result]
    if {$status != 0 || ![file exists $report]} {
      utl::error FLW 127 "clock slew report at $corner failed:\n[lrange [split $result \n] end-5 end]"
    }
    set file [open $report]
    puts [read $file]
    close $file
  }
}

proc worst_path_slack {corner side} {
  set path [lindex [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return 0.0
  }
  return [get_property $path slack]
}

# Extracted parasitics for every corner. extract_parasitics in a session
# with several corners annotates none of them: on r10's routed database
# report_parasitic_annotation found 85,117 unannotated drivers after it, and
# the stage read setup +200.7 ps and hold -33.3 ps at SS on wire-less nets,
# where the sign-off command found -21.9 ps and +24.5 ps. The same
# extraction written to SPEF and read back for each corner gives the
# command's figures to 0.1 ps (runs/r11_timing_correlation.rst).
proc extract_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corner_names {
    read_spef -corner $corner $spef
  }
  tee -variable annotation_log {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation_log -> missing]} {
    utl::error FLW 160 "report_parasitic_annotation gave no count of unannotated drivers"
  }
  # Drivers on nets without wires (ties and abutted pins) stay unannotated:
  # 452 of 85,117 on r10
  set drivers [llength [get_nets -hierarchical *]]
  if {$missing > 0.01 * $drivers} {
    utl::error FLW 161 "$missing of about $drivers drivers have no extracted parasitics"
  }
  utl::info FLW 162 "extracted parasitics read for [join $::corner_names {, }]; $missing drivers unannotated"
}

# Legalizes new and resized cells with the clock tree's buffers, gates and
# taps held in place, so that the tree's arrivals stay as timed
proc legalize_around_clock_tree {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  utl::info FLW 163 "legalized with [llength $held] clock tree cells held"
}

proc report_stage_timing {stage} {
  set report [open $::build_dir/reports/${stage}_timing.txt w]
  foreach corner $::corner_names {
    puts $report [format "%-24s %10.1f" "wns_setup_${corner}_ps" [worst_path_slack $corner max]]
    puts $report [format "%-24s %10.1f" "wns_hold_${corner}_ps"  [worst_path_slack $corner min]]
  }
  lassign [hold_buffer_share] count hold_area cell_area share
  puts $report [format "%-24s %10d"   "hold_buffers"        $count]
  puts $report [format "%-24s %10.1f" "hold_buffer_area_um2" $hold_area]
  puts $report [format "%-24s %10.2f" "hold_buffer_pct"     $share]
  close $report
  puts [read [set file [open $::build_dir/reports/${stage}_timing.txt]]]
  close $file
  report_checks -path_delay max -scenes ss -group_path_count 20 -format end \
    > $::build_dir/reports/${stage}_setup_endpoints.txt
  report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $::build_dir/reports/${stage}_setup_paths.txt
  report_checks -path_delay min -scenes ff -group_path_count 20 -format end \
    > $::build_dir/reports/${stage}_hold_endpoints.txt
}

# ============================================================================
# Routing figures
# ============================================================================

# Runs global_route and keeps its last congestion table; returns the total
# overflow of that table
proc global_route_logged {stage args} {
  tee -variable route_log [list global_route {*}$args]
  set table {}
  set overflow -1
  foreach line [split $route_log \n] {
    if {[regexp {^Layer\s} $line]} {
      set table [list $line]
      continue
    }
    if {[llength $table] > 0 && [regexp {^(M\d+|Total|-+)\s*} $line]} {
      lappend table $line
    }
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> value]} {
      set overflow $value
    }
  }
  set report [open $::build_dir/reports/${stage}_congestion.txt w]
  puts $report [join $table \n]
  puts $report [format "%-24s %10d" "overflow" $overflow]
  close $report
  return $overflow
}

proc drc_marker_count {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set file [open $report_file]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}
