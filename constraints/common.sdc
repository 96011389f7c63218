# ----------------------------------------------------------------------------
# common.sdc   Drivers, loads and derates of every mode
# ----------------------------------------------------------------------------

# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Neighbouring blocks drive each pin from a register through a small buffer,
# so the kit's BUFx2 stands for every outside driver, the clock sources too.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they take twice the cells' derate.
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# at_mean_arrival finds once the tree is built.
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# Scan ports by chain; chains 0 to 7 run on core_clk and chain 8 on reg_clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set reg_scan_in   [get_ports {scan_in[8]}]
set reg_scan_out  [get_ports {scan_out[8]}]
