# ----------------------------------------------------------------------------
# trial_edits.tcl   Trial patch: three buffers and one moved load
# ----------------------------------------------------------------------------

# Nets of about 1, 11 and 59 um between their pins on the v1.0 database,
# each with at least 90 ps of setup and 60 ps of hold slack through its driver
set trial_buffer_cell BUFx2_ASAP7_75t_R
set trial_short_net   _023366_
set trial_medium_net  _015445_
set trial_long_net    _054649_

set block [ord::get_db_block]

proc trial_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 192 "trial net $name is not in the database"
  }
  return $net
}

# Signal nets on a new buffer, input first
proc buffer_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set nets [linsert $nets 0 [$iterm getNet]]
    } elseif {[$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] != 2} {
    utl::error FLW 193 "[$inst getName] is not a buffer between two nets"
  }
  return $nets
}

# insert_buffer crashes without -buffer_name and -net_name, and it appends
# a number to both names, so the new cell and nets are read back from the
# instance that it returns
proc add_buffer {args} {
  set inst [sta::sta_to_db_inst [insert_buffer {*}$args]]
  lappend ::eco_new_insts [$inst getName]
  foreach net [buffer_nets $inst] {
    lappend ::eco_dirty_nets [$net getName]
  }
  return $inst
}

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
    }
  }
  return [lsort -index 0 $loads]
}

# ============================================================================
# Short and long nets buffered at the driver
# ============================================================================

trial_net $trial_short_net
add_buffer -buffer_cell $trial_buffer_cell -net $trial_short_net \
  -buffer_name eco_trial_buffer_short -net_name eco_trial_short

# The long net's buffer goes halfway between driver and loads
trial_net $trial_long_net
add_buffer -buffer_cell $trial_buffer_cell -net $trial_long_net -location {77.0 56.7} \
  -buffer_name eco_trial_buffer_long -net_name eco_trial_long

# ============================================================================
# Medium net: one load buffered, a second load moved to the copy
# ============================================================================

set medium_net [trial_net $trial_medium_net]
set loads [load_iterms $medium_net]
if {[llength $loads] < 3} {
  utl::error FLW 194 "$trial_medium_net has [llength $loads] loads, the trial needs three"
}
lassign [lindex $loads 0] buffered_name
lassign [lindex $loads 2] moved_name moved_iterm
set buffer [add_buffer -buffer_cell $trial_buffer_cell -load_pins [sta::find_pin $buffered_name] \
  -buffer_name eco_trial_buffer_medium -net_name eco_trial_medium]
set copy_net [lindex [buffer_nets $buffer] 1]

# The moved load sees the same signal through the buffer
$moved_iterm disconnect
$moved_iterm connect $copy_net

utl::info FLW 195 "trial: 3 buffers, $moved_name moved from $trial_medium_net to [$copy_net getName]"
