# ==============================================================================
# wetherby_capture.sdc    Capture mode constraints, shared with shift mode
# ==============================================================================
# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Test modes: every root mux passes its group's shift clock
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name test_clk -period 2500 [get_ports test_clk]

# Shift clocks on the buffer after each divider register, rising 0, 2.5, 5.0
# and 7.5 ns into the 10 ns shift cycle
create_generated_clock -name shift_clk0 -source [get_ports test_clk] -edges {1 5 9} \
    [get_pins {u_test.g_group\[0\].u_shift_buffer.u_cell/Y}]
create_generated_clock -name shift_clk1 -source [get_ports test_clk] -edges {3 7 11} \
    [get_pins {u_test.g_group\[1\].u_shift_buffer.u_cell/Y}]
create_generated_clock -name shift_clk2 -source [get_ports test_clk] -edges {5 9 13} \
    [get_pins {u_test.g_group\[2\].u_shift_buffer.u_cell/Y}]
create_generated_clock -name shift_clk3 -source [get_ports test_clk] -edges {7 11 15} \
    [get_pins {u_test.g_group\[3\].u_shift_buffer.u_cell/Y}]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The tester applies and strobes every port within 2.0 ns of the shift clock
# of the group whose registers the port meets.
source /opt/signoff/sdc.tcl
set shift0 [at_mean_arrival shift_clk0]
set shift1 [at_mean_arrival shift_clk1]
set shift2 [at_mean_arrival shift_clk2]
set shift3 [at_mean_arrival shift_clk3]

# Group 0: receive, scan enable, scan chains 0 to 3
set group0_inputs  [get_ports -filter "direction == input" {rx_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set group0_outputs [get_ports -filter "direction == output" {rx_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$shift0 -max 2000 $group0_inputs
set_input_delay  {*}$shift0 -min 0    $group0_inputs
set_output_delay {*}$shift0 -max 2000 $group0_outputs
set_output_delay {*}$shift0 -min 0    $group0_outputs

# scan_en meets only group 0's scan-enable register. Groups 1 to 3 take the
# enable from the group before, and those register paths keep the default
# checks: setup at the taking group's edge 2.5 ns after the launch, in the same
# shift cycle, and hold against that group's edge 7.5 ns before the launch,
# which must not take the change.

# Group 1: events, control, core reset, scan chains 4 to 7
set group1_inputs  [get_ports -filter "direction == input" {ev_* ahb_* core_rst_n scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set group1_outputs [get_ports -filter "direction == output" {ev_* ahb_* scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$shift1 -max 2000 $group1_inputs
set_input_delay  {*}$shift1 -min 0    $group1_inputs
set_output_delay {*}$shift1 -max 2000 $group1_outputs
set_output_delay {*}$shift1 -min 0    $group1_outputs

# Group 2: scan chains 8 to 11
set group2_inputs  [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set group2_outputs [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay  {*}$shift2 -max 2000 $group2_inputs
set_input_delay  {*}$shift2 -min 0    $group2_inputs
set_output_delay {*}$shift2 -max 2000 $group2_outputs
set_output_delay {*}$shift2 -min 0    $group2_outputs

# Group 3: transmit, scan chains 12 to 15
set group3_inputs  [get_ports -filter "direction == input" {tx* scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set group3_outputs [get_ports -filter "direction == output" {tx* scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$shift3 -max 2000 $group3_inputs
set_input_delay  {*}$shift3 -min 0    $group3_inputs
set_output_delay {*}$shift3 -max 2000 $group3_outputs
set_output_delay {*}$shift3 -min 0    $group3_outputs
