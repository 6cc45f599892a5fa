# ste_trk_spare: the tracking domain with spare cells and eight spare tiles, change 3 (block level)
# The targets of ste_trk_lp, and no placed cell moved or resized by the spares.

kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.9                  # block share of 2.4% (3% at 1.25 x the peak workload)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0                 # crossings between clk_core and clk_ring, asynchronous inputs

[[timing.clock]]
name = "clk_core"
modes = ["func", "trk_off"]
period_ns = 1.0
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

# Change 2: release 1.1's 634.9 mW less 4.1 mW in each of the eight tiles, over a window
# no longer than release 1.1's 2,296 ns
[[goal]]
figure = "power_mw"
max = 602

[[goal]]
figure = "peak_window_ns"
value = "bench_peak_to_ns - bench_peak_from_ns"
max = 2296

# Change 3: spare cells go into free sites of ste_trk_lp's routed layout
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
