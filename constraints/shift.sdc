# ----------------------------------------------------------------------------
# shift.sdc   Scan shift mode of the dispatch unit
# ----------------------------------------------------------------------------

# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 10000
set reg_period  10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Ideal clocks until the flow sets clock_tree_built after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every scan flop takes its chain input in this mode.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------

# Every port gets 40% of its clock in shift, the share of the scan ports.
set core_budget [expr {0.4 * $core_period}]

set core_in [get_ports {cmd_valid cmd_data[*] cmp_*_valid cmp_*_region[*] fill_in_valid fill_in_data[*]}]
set_input_delay  {*}$core_outside -max $core_budget $core_in
set_input_delay  {*}$core_outside -min 0            $core_in
set core_out [get_ports {cmd_ready iss_*_valid iss_*_op[*] fill_out_valid fill_out_data[*]}]
set_output_delay {*}$core_outside -max $core_budget $core_out
set_output_delay {*}$core_outside -min 0            $core_out

# Scan chains 0 to 7
set_input_delay  {*}$core_outside -max $core_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0            $core_scan_in
set_output_delay {*}$core_outside -max $core_budget $core_scan_out
set_output_delay {*}$core_outside -min 0            $core_scan_out

# ----------------------------------------------------------------------------
# reg_clk ports
# ----------------------------------------------------------------------------

set register_budget [expr {0.4 * $reg_period}]

set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_outside -max $register_budget $register_in
set_input_delay  {*}$reg_outside -min 0                $register_in
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max $register_budget $register_out
set_output_delay {*}$reg_outside -min 0                $register_out

# Scan chain 8
set_input_delay  {*}$reg_outside -max $register_budget $reg_scan_in
set_input_delay  {*}$reg_outside -min 0                $reg_scan_in
set_output_delay {*}$reg_outside -max $register_budget $reg_scan_out
set_output_delay {*}$reg_outside -min 0                $reg_scan_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset pins have no timing relation to either clock. The zero input
# delays only give the timer a clock to start from, and the maximum delays
# below replace that clock's check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock reg_clk  [get_ports reg_rst_n]

# core_rst_n is asynchronous and enters only the core_clk reset synchronizer,
# so it is bounded by one core_clk period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous pin, no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]

# reg_rst_n is asynchronous and enters one synchronizer in each domain, so each
# path is bounded by one period of the receiving clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks core_clk]
# Second synchronizer of reg_rst_n, in reg_clk
set_max_delay $reg_period  -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks reg_clk]
# Asynchronous pin, no hold relation to either clock
set_false_path -hold -from [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------

# The clocks stay asynchronous in shift, so the register port crossings keep
# their bound of one period of the receiving clock and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# reg_clk to core_clk, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# core_clk to reg_clk, bounded by one reg_clk period
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# core_clk to reg_clk, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
