# ----------------------------------------------------------------------------
# cell_shares.tcl   Hold-buffer area and SLVT share of a database
# ----------------------------------------------------------------------------

# Run from the repository root:
#   SHARES_DB=build/shikoku_idu/6_final.odb openroad -no_init -no_splash -exit scripts/cell_shares.tcl
# HOLD_LIMIT_PCT and SLVT_LIMIT_PCT may tighten the limits, never relax them.

# ============================================================================
# Limits
# ============================================================================

# Hold buffers at most 10% of cell area, SLVT at most 32% of cells
set hold_limit_pct 10.0
set slvt_limit_pct 32.0

set failures 0

proc result {passed item text} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-5s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

proc finish {} {
  if {$::failures > 0} {
    puts "CELL SHARES FAIL $::failures item(s) failed"
    exit 1
  }
  puts "CELL SHARES PASS"
  exit 0
}

foreach {variable name} {HOLD_LIMIT_PCT hold_limit_pct SLVT_LIMIT_PCT slvt_limit_pct} {
  if {[info exists ::env($variable)]} {
    set value $::env($variable)
    if {![string is double -strict $value] || $value > [set $name]} {
      result 0 limits "$variable=$value is not a number at or below the specification's [set $name]"
      finish
    }
    set $name $value
  }
}

# ============================================================================
# Input
# ============================================================================

set database build/shikoku_idu/6_final.odb
if {[info exists ::env(SHARES_DB)]} {
  set database $::env(SHARES_DB)
}
if {![file isfile $database]} {
  result 0 input "missing $database"
  finish
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  result 0 input "$database holds no block"
  finish
}
set dbu [$block getDbUnitsPerMicron]
result 1 input $database

# ============================================================================
# Cells
# ============================================================================

# Standard cells are every instance but macros and the physical-only cells
# (taps, end caps, fillers and decaps), which carry no logic.
# Hold buffers are the cells that repair_timing -hold inserted: it names
# each one hold<number>, so an instance is counted as a hold buffer when
# its name, after any hierarchy prefix, has exactly that form.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT \
                    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cell_count  0
set cell_area   0.0
set hold_count  0
set hold_area   0.0
set slvt_count  0
set hold_masters {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] in $physical_types} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|[./])hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $master_name
  }
  if {[string match *_SL $master_name]} {
    incr slvt_count
  }
}

if {$cell_count == 0} {
  result 0 standard_cells "no standard cells in $database"
  finish
}
result 1 standard_cells [format "%d cells, %.1f um2 without macros, taps, fillers and decaps" $cell_count $cell_area]

# ============================================================================
# Shares
# ============================================================================

set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set hold_text [format "%d hold buffers, %.1f of %.1f um2, %.2f%% (limit %.1f%%)" \
  $hold_count $hold_area $cell_area $hold_pct $hold_limit_pct]
if {$hold_count > 0} {
  set masters {}
  foreach master_name [lsort [dict keys $hold_masters]] {
    lappend masters "$master_name [dict get $hold_masters $master_name]"
  }
  append hold_text ", [join $masters {, }]"
}
result [expr {$hold_pct <= $hold_limit_pct}] hold_buffer_area $hold_text

set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
result [expr {$slvt_pct <= $slvt_limit_pct}] slvt_share \
  [format "%d of %d standard cells are SLVT (_SL), %.2f%% (limit %.1f%%)" $slvt_count $cell_count $slvt_pct $slvt_limit_pct]

finish
