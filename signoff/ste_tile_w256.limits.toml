# ste_tile_w256: the tracking tile of the derivative on the 64x256 SRAM, change 5 (hardened partition)
# The targets of the specification for the tile level at 1.0 GHz, with every macro a fakeram7_64x256.
# The tile has the modes func and shift; in trk_off it is unpowered, so that mode exists at the
# block level only.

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

# Ceiling of the new outline: ten 33.25 x 46.8 um macros and the cells at 53% utilization
# give a tile of about 200 um square; a square of 204.9 um at most
[[goal]]
figure = "die_area_um2"
max = 42000

# The tiles' share of change 2's block budget of 602 mW with release 1.3's top (42.5 mW):
# (602 - 42.5) / 8, which holds the specification's macro estimates (10 x 4.5 mW, added
# whatever the SRAMs do), over a window no longer than release 1.3's 5,608 ns
[[goal]]
figure = "power_mw"
max = 69.9

[[goal]]
figure = "search_window_ns"
value = "bench_search_to_ns - bench_search_from_ns"
max = 5608
