# ste_trk_1100: the tracking domain of the 1.1 GHz speed grade, change 4 (block level)
# The targets of the specification for the block level with clk_core at 909 ps, within the
# power budget of change 2.

kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.9                  # block share of 2.4% (3% at 1.25 x the peak workload)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.909               # crossings between clk_core and clk_ring, asynchronous inputs: one clk_core period

[[timing.clock]]
name = "clk_core"
modes = ["func", "trk_off"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "trk_off"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Functional ports
[[timing.port]]
name = ["axi_*"]
modes = ["func", "trk_off"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["beam_in_*", "beam_out_*"]
modes = ["func", "trk_off"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ring_*", "pwr_*"]
modes = ["func", "trk_off"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_node_cycles"       # FIGURE node_cycles: most cycles for one node, load included
max = 6500

# Outline fixed at RTL freeze: 684.72 x 422.01 um (1.62:1), tiles at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 288960

# Change 4: the power budget of change 2 over the workload run at 909 ps
[[goal]]
figure = "power_mw"
max = 602

# The same 2,296 cycles as release 1.2's window at 0.909 ns (2,087.1 ns), bounded in whole ns
# because the bench prints each end of the window in whole ns
[[goal]]
figure = "peak_window_ns"
value = "bench_peak_to_ns - bench_peak_from_ns"
max = 2088
