# ste_tile_spare: the low-power tracking tile with spare cells, change 3 (hardened partition)
# The targets of ste_tile_lp, and no placed cell moved or resized by the spares. The tile has
# the modes func and shift; in trk_off it is unpowered, so that mode exists at the block level only.

kind = "block"
kit = "asap7"
cells = 52000                      # ceiling: twice the planned 26,000 cells of a tile

[limits]
ir_drop_pct = 0.5                  # tile share of 2.4% (3% at 1.25 x the peak workload)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.0                 # crossings between clk_core and clk_ring

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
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

# Change 2: the tile's power less the specification's macro estimates (8 x 3.0 mW + 2 x 4.5 mW,
# added whatever the SRAMs do) at least 10% below the 41.0 mW of release 1.1's tile, over a
# window no longer than release 1.1's 5,608 ns. The command's macro_power_mw also holds the
# SRAMs' Liberty power, so the estimates are subtracted as a constant.
[[goal]]
figure = "power_less_estimates_mw"
value = "power_mw - 33.0"
max = 36.9

[[goal]]
figure = "search_window_ns"
value = "bench_search_to_ns - bench_search_from_ns"
max = 5608

# Change 3: spare cells go into free sites of ste_tile_lp's routed layout
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
