# ----------------------------------------------------------------------------
# extract_at_edit_point.tcl   Bad ECO edits: extraction before the route
# ----------------------------------------------------------------------------

# The trial patch with an extraction in the round's session, as the r10 ECO
# stage ran one before its repair. The extraction rewrites the wires held
# in memory, which the detailed router then reads.
source eco/trial_round/trial_edits.tcl

extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
