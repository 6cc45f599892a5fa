# ste_tile_1100: the tracking tile of the 1.1 GHz speed grade, change 4 (hardened partition)
# The targets of the specification for the tile level with clk_core at 909 ps, and the tile's
# share of the grade's power budget. The tile has the modes func and shift; in trk_off it is
# unpowered, so that mode exists at the block level only.

kind = "block"
kit = "asap7"
cells = 52000                      # ceiling: twice the planned 26,000 cells of a tile

[limits]
ir_drop_pct = 0.5                  # tile share of 2.4% (3% at 1.25 x the peak workload)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.909               # crossings between clk_core and clk_ring: one clk_core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_node_cycles"       # FIGURE node_cycles: most cycles for one node, load included
max = 6500

# Outline fixed at RTL freeze: 159.84 um square, 53% utilization
[[goal]]
figure = "die_area_um2"
max = 25549

# Change 4: the tiles' share of the block's 602 mW, divided as in release 1.2 (eight tiles
# at 54.99 mW in 482.4 mW), over the workload run at 909 ps
[[goal]]
figure = "power_mw"
max = 68.6

# The same 5,608 cycles as release 1.2's window at 0.909 ns (5,097.7 ns), bounded in whole ns
# because the bench prints each end of the window in whole ns
[[goal]]
figure = "search_window_ns"
value = "bench_search_to_ns - bench_search_from_ns"
max = 5098
