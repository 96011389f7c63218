# ----------------------------------------------------------------------------
# views_timing.tcl   Constraints or timing model at one corner
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/post_place.tcl

set views_db     [stage_file VIEWS_DB $build_dir/6_final.odb]
set views_dir    [stage_file VIEWS_DIR $build_dir/views]
set views_step   [stage_file VIEWS_STEP constraints]
set views_mode   [stage_file VIEWS_MODE func]
set views_corner [stage_file VIEWS_CORNER ss]

# The TT session reads the SS file, since both hold the one extraction
set kit_corners  {ss SS ff FF tt TT}
set spef_corners {ss ss ff ff tt ss}

file mkdir $views_dir/sdc $views_dir/lib $views_dir/logs

# ============================================================================
# Design at one corner
# ============================================================================

# One corner a session, as sign-off times it: with several loaded, a
# timing model at the fast corner takes the slow corner's clock-to-output
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs [dict get $kit_corners $views_corner] $vt_names] $macro_libs] {
  read_liberty $lib
}
read_db $views_db
read_spef $views_dir/spef/${design_top}_[dict get $spef_corners $views_corner].spef
set stage_start [clock seconds]

# ============================================================================
# Constraints as signed off
# ============================================================================

# Sign-off holds scan_en by case analysis, which the flow's scan_en
# setting leaves free
set ::flow_scan_free   0
set ::clock_tree_built 1

# The port budgets count from the register nearest the mean clock arrival,
# which differs by corner, so each corner has a file of its own
set mode_sdc $views_dir/sdc/${design_top}_${views_mode}_$views_corner.sdc

if {$views_step eq "constraints"} {
  read_constraints constraints/$views_mode.sdc
  write_sdc -no_timestamp $mode_sdc
  utl::info FLW 175 [format "%s at %s: setup %.1f ps, hold %.1f ps, written in %d s" $views_mode $views_corner \
    [worst_slack -max] [worst_slack -min] [expr {[clock seconds] - $stage_start}]]
  exit
}

# ============================================================================
# Timing model
# ============================================================================

# The model reads the written constraints without set_driving_cell, since
# write_timing_model adds the clock port's driver into every arc and the
# chip's own driver would then be counted twice
set model_sdc $views_dir/logs/${design_top}_${views_corner}_model.sdc
set input  [open $mode_sdc]
set output [open $model_sdc w]
set dropped 0
foreach line [split [read $input] \n] {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $input
close $output
utl::info FLW 176 "$dropped set_driving_cell lines left out of the model's constraints"

read_constraints $model_sdc
write_timing_model -library_name ${design_top}_$views_corner -cell_name $design_top \
  $views_dir/lib/${design_top}_$views_corner.lib
utl::info FLW 177 "timing model at $views_corner written in [expr {[clock seconds] - $stage_start}] s"
