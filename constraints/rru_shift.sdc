# ============================================================================
# rru_shift.sdc : scan shift mode constraints
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 standard cell Liberty.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports {xbar_eg_* xbar_in_credit*}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# South edge, tester. The tester drives and strobes the chains within 2 ns of
# the 10 ns shift cycle, which leaves the chain ends most of the period.
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$outside -max 2000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 2000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs

# Functional ports keep their neighbours' budgets from function mode, so that
# no path is left unconstrained while the tester shifts.
set mac_inputs  [get_ports {mac_tx_valid mac_tx_data* mac_rx_ready}]
set mac_outputs [get_ports {mac_tx_ready mac_rx_valid mac_rx_data*}]
set_input_delay  {*}$outside -max 380 $mac_inputs
set_input_delay  {*}$outside -min 0   $mac_inputs
set_output_delay {*}$outside -max 380 $mac_outputs
set_output_delay {*}$outside -min 0   $mac_outputs

set xbar_inputs  [get_ports {xbar_in_valid xbar_in_plane* xbar_in_data*}]
set xbar_outputs [get_ports {xbar_eg_valid xbar_eg_plane* xbar_eg_data* xbar_in_credit*}]
set_input_delay  {*}$outside -max 470 $xbar_inputs
set_input_delay  {*}$outside -min 0   $xbar_inputs
set_output_delay {*}$outside -max 470 $xbar_outputs
set_output_delay {*}$outside -min 0   $xbar_outputs

set die_inputs [get_ports {die_rst_n die_credit* die_link_down* die_time*}]
set_input_delay {*}$outside -max 510 $die_inputs
set_input_delay {*}$outside -min 0   $die_inputs
