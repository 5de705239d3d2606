# ==============================================================================
# wetherby.limits.toml    Wetherby-RFE sign-off limits
# ==============================================================================

kind = "block"
kit  = "asap7"

# The first estimate was about 50,000 placed cells. At the smallest slot
# count (32) the design synthesizes to about 84,000 cells and places about
# 86,000, and that is the planned size now. The ceiling stays at 100,000:
# it sits above the planned size, and the check allows synthesis up to
# one and a half times it.
cells = 100000

# ------------------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------------------
# The requirement is 3% per rail at 1.25 times the power of the peak workload.
# Static drop is linear in current, so the bar at the workload's own power is
# 3% / 1.25 = 2.4%. The scan-shift workload is held to the same bar.
[limits]
ir_drop_pct = 2.4

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
# Signals use M1 to M7; M8 and M9 carry power only.
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# A crossing between core_clk and fabric_clk is bounded by one core period.
[timing]
max_delay_ns = 1.0

# Clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "test_clk"
modes          = ["func", "shift", "capture"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "shift_clk*"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# Functional port budgets, each interface alike in both directions
[[timing.port]]
name      = "rx_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "tx*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ev_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "core_rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"

# Scan outputs follow functional registers in functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Clock and static test inputs
[[timing.port]]
name   = "*_clk"
modes  = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "test_mode"
modes  = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"

# Test modes: the tester applies and strobes every port within 2.0 ns of the
# shift clock that times it
[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Performance goals from the bench
# ------------------------------------------------------------------------------
# Workload run: fanout two, full-rate receive, both transmit ports busy;
# receive beats accepted per 1,000 cycles of steady state.
[[goal]]
figure = "bench_rx_beats_per_kcycle"
min    = 1000

# First receive beat to first transmit beat without contention, every run.
[[goal]]
figure = "bench_max_first_beat_latency_cycles"
max    = 12

# Fanouts three and four with random lengths from one beat to a full slot,
# full-rate receive, both transmit ports always ready and prompt
# acknowledges. Above fanout two the transmit ports set the pace, so the
# figure is the beats that both ports send over a window of at least 8,000
# cycles after the slot table has filled, divided by the fanout, per 1,000
# cycles and rounded to the nearest integer. The bound is 2000 / F.
[[goal]]
figure = "bench_rx_beats_per_kcycle_fanout3"
min    = 666

[[goal]]
figure = "bench_rx_beats_per_kcycle_fanout4"
min    = 500

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Fixed at RTL freeze from 56% utilization of the frozen standard-cell and
# macro area on a core of 1.2:1: a core of 284.796 x 237.330 um and a die
# of 289.116 x 241.650 um (69,864.9 um2).
[[goal]]
figure = "die_area_um2"
max    = 69870
