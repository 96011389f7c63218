# ----------------------------------------------------------------------------
# pdn.tcl   Power grid: rails, M5 straps, M8 and M9 mesh
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M9 straps are the block's supply pins; width over pitch is the coverage
# of one net, and VDD and VSS alternate at half the pitch
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
utl::info FLW 30 [format "mesh straps %.3f um, every %.3f um on M8 and %.3f um on M9 (%.1f%% and %.1f%% per net)" \
  $mesh_width $mesh_pitch $m9_pitch [expr {100.0 * $mesh_width / $mesh_pitch}] [expr {100.0 * $mesh_width / $m9_pitch}]]

define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4.0}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$m9_pitch / 2.0 - $mesh_width}] \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 4.0}]

# Default via arrays break V6 and V8 spacing, hence the cut pitches; the
# M5-to-M8 stacks are cut to rows that keep their M6 pads within width
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7] \
  -max_rows $stack_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# ============================================================================
# Macro grid
# ============================================================================

# Macro supplies are M4 bars across the macro; M5 straps pick them up.
# The grid keeps to the macro itself, because payload macros stand back to
# back and overlapping halos would clear each other's straps.
define_pdn_grid -name macros -macro -default -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset 1.000
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7] \
  -max_rows $stack_max_rows

pdngen
