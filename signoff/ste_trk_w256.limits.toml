# ste_trk_w256: the tracking domain of the derivative on the 64x256 SRAM, change 5 (block level)
# The targets of the specification for the block level at 1.0 GHz, with every macro a
# fakeram7_64x256, within the power budget of change 2.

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

# Ceiling of the new outline: (4W + 46) x (2H + S + 10) um with tiles of at most 205 um square
# and a spine of 92 um, 866 x 512 um
[[goal]]
figure = "die_area_um2"
max = 443400

# Change 2's power budget of the block, over a window no longer than release 1.3's 2,296 ns
[[goal]]
figure = "power_mw"
max = 602

[[goal]]
figure = "peak_window_ns"
value = "bench_peak_to_ns - bench_peak_from_ns"
max = 2296
