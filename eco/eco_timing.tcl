# ----------------------------------------------------------------------------
# eco_timing.tcl   Extracted timing of a database around an ECO round
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/post_place.tcl

set database [stage_file ECO_TIMING_DB   ""]
set stage    [stage_file ECO_TIMING_NAME ""]
if {$database eq "" || $stage eq "" || ![file exists $database]} {
  utl::error FLW 191 "ECO_TIMING_DB and ECO_TIMING_NAME must name an existing database and a report name"
}

read_corner_views
read_db $database
set ::clock_tree_built 1
read_constraints
set_layer_parasitics

# The session writes nothing back, so the extraction may change its wires
extract_routed_parasitics $build_dir/${stage}.spef
report_stage_timing $stage
