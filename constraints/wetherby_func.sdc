# ==============================================================================
# wetherby_func.sdc    Functional mode constraints
# ==============================================================================
# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode: the root muxes pass core_clk and fabric_clk, and every
# scan enable is low
set_case_analysis 0 [get_ports test_mode]

# Scan enable low in functional mode
set_case_analysis 0 [get_ports scan_en]

# The shift clock divider is held clear while test_mode is low, so the shift
# clocks stand still (0, 0, 1, 1) and the scan-enable registers on them hold.
set_case_analysis 0 [get_pins {u_test.g_group\[0\].u_shift_buffer.u_cell/Y}]
set_case_analysis 0 [get_pins {u_test.g_group\[1\].u_shift_buffer.u_cell/Y}]
set_case_analysis 1 [get_pins {u_test.g_group\[2\].u_shift_buffer.u_cell/Y}]
set_case_analysis 1 [get_pins {u_test.g_group\[3\].u_shift_buffer.u_cell/Y}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk   -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]

# test_clk reaches only the shift clock divider in this mode
create_clock -name test_clk   -period 2500 [get_ports test_clk]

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
set_load 5  [all_outputs]
set_load 10 [get_ports -filter "direction == output" tx*]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Receive, west edge
set_input_delay  {*}$core -max 400 [get_ports -filter "direction == input" rx_*]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input" rx_*]
set_output_delay {*}$core -max 400 [get_ports -filter "direction == output" rx_*]
set_output_delay {*}$core -min 0   [get_ports -filter "direction == output" rx_*]

# Transmit, east edge
set_input_delay  {*}$core -max 500 [get_ports -filter "direction == input" tx*]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input" tx*]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" tx*]
set_output_delay {*}$core -min 0   [get_ports -filter "direction == output" tx*]

# Events, north edge
set_input_delay  {*}$core -max 450 [get_ports -filter "direction == input" ev_*]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input" ev_*]
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" ev_*]
set_output_delay {*}$core -min 0   [get_ports -filter "direction == output" ev_*]

# Control, south edge
set_input_delay  {*}$fabric -max 900 [get_ports -filter "direction == input" ahb_*]
set_input_delay  {*}$fabric -min 0   [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 900 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0   [get_ports -filter "direction == output" ahb_*]

# Core reset and scan ports; the scan chains pass functional registers
set_input_delay  {*}$core -max 500 [get_ports {core_rst_n scan_en scan_in*}]
set_input_delay  {*}$core -min 0   [get_ports {core_rst_n scan_en scan_in*}]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
# Core-to-fabric handshake through two-flop synchronizers: the request and
# the data it qualifies arrive within one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Fabric-to-core handshake, bounded alike
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# core_clk and fabric_clk are asynchronous, so a hold check between them has
# no meaning; the synchronizers absorb the arrival.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Fabric-to-core hold, as above
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
