# ----------------------------------------------------------------------------
# pins.tcl   Pin placement by interface and edge
# ----------------------------------------------------------------------------

# Each pin is moved half its length inside the die, which is intended
suppress_message PPL 70

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

# Track offset, pitch and minimum width of the pin layers
array set track {
  M4 {0.012 0.048 0.024}
  M5 {0.012 0.048 0.024}
  M6 {0.016 0.064 0.032}
  M7 {0.016 0.064 0.032}
}

# Ports of one bus or a list of single ports, bit 0 first
proc ports_of {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 40 "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc on_track {layer position} {
  lassign $::track($layer) offset pitch
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

# Spread pins evenly over one edge segment, alternating the two layers.
# A pin on a layer keeps at least one free track to its neighbour there.
proc spread_pins {names edge from to layers} {
  set count [llength $names]
  set step  [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set used  {}
  for {set index 0} {$index < $count} {incr index} {
    set name     [lindex $names $index]
    set layer    [lindex $layers [expr {$index % [llength $layers]}]]
    set position [on_track $layer [expr {$from + $index * $step}]]
    lassign $::track($layer) offset pitch width
    while {[lsearch -exact $used "$layer:[format %.3f $position]"] >= 0} {
      set position [expr {$position + $pitch}]
    }
    lappend used "$layer:[format %.3f $position]"
    place_one_pin $name $edge $position $layer $width
  }
}

proc place_one_pin {name edge position layer width} {
  set length $::pin_length
  switch $edge {
    north { set location [list $position $::die_h]; set size [list $width $length] }
    south { set location [list $position 0];        set size [list $width $length] }
    west  { set location [list 0 $position];        set size [list $length $width] }
    east  { set location [list $::die_w $position]; set size [list $length $width] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# ============================================================================
# North: scan and resets, command, core clock, register port, register clock
# ============================================================================

set scan_pins {core_rst_n scan_en}
foreach input [ports_of scan_in*] output [ports_of scan_out*] {
  lappend scan_pins $input $output
}
spread_pins $scan_pins north [expr {0.04 * $die_w}] [expr {0.17 * $die_w}] $pin_layers_vertical

# Command bits follow the instruction-buffer macros, bit 0 at the west;
# the core clock enters at the centre, between the two halves
set command [ports_of cmd_data*]
set centre  [expr {$die_w / 2.0}]
spread_pins [lrange $command 0 127] north [expr {0.20 * $die_w}] [expr {$centre - 1.0}] $pin_layers_vertical
spread_pins [list cmd_valid cmd_ready] north [expr {$centre - 0.6}] [expr {$centre + 0.6}] $pin_layers_vertical
spread_pins [lrange $command 128 255] north [expr {$centre + 1.0}] [expr {0.74 * $die_w}] $pin_layers_vertical
place_one_pin core_clk north [on_track M7 $centre] M7 0.032

set register [concat {reg_rst_n reg_req reg_we} [ports_of reg_addr*] [ports_of reg_wdata*] {reg_ack} [ports_of reg_rdata*]]
spread_pins $register north [expr {0.77 * $die_w}] [expr {0.95 * $die_w}] $pin_layers_vertical
place_one_pin reg_clk north [on_track M7 [expr {0.965 * $die_w}]] M7 0.032

# ============================================================================
# South: issue and completion of each engine, between its payload macros
# ============================================================================

set engines {mat vec ld st}
set quarter [expr {$core_w / 4.0}]
foreach engine $engines {
  set index [lsearch $engines $engine]
  set names [concat [list iss_${engine}_valid] [ports_of iss_${engine}_op*] \
                    [list cmp_${engine}_valid] [ports_of cmp_${engine}_region*]]
  set west [expr {$core_x0 + $index * $quarter + $pay_w + $macro_halo + 1.0}]
  set east [expr {$core_x0 + ($index + 1) * $quarter - $pay_w - $macro_halo - 1.0}]
  spread_pins $names south $west $east $pin_layers_vertical
}

# ============================================================================
# West and east: fill bus, bit i at one height on both edges
# ============================================================================

set fill_in  [concat {fill_in_valid}  [ports_of fill_in_data*]]
set fill_out [concat {fill_out_valid} [ports_of fill_out_data*]]
set fill_bottom [expr {$core_y0 + $fill_band_bottom * $core_h}]
set fill_top    [expr {$core_y0 + $fill_band_top * $core_h}]
spread_pins $fill_in  west $fill_bottom $fill_top $pin_layers_horizontal
spread_pins $fill_out east $fill_bottom $fill_top $pin_layers_horizontal

# Every port placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 41 "port [$bterm getName] has no pin"
  }
}
