# ==============================================================================
# settings_w256.tcl : block settings of the derivative on the 64x256 SRAM
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Tiles of 203.04 um square: four columns at a 214.704 um pitch (11.664 um
# channels) and two rows about the 92 um spine, on the top's grids
set frozen_die         {857.52 508.41}

# Eight fakeram7_64x256 position tables, 46.8 um tall, in four back-to-back
# pairs, two side by side on each of the channels of release 1.3's pairs, so
# that the middle of the spine stays free for the dispatcher and the AXI
# manager, as in release 1.3. Spread under the tile columns, the tables'
# data wires ran the spine's length: wire length doubled against release
# 1.3's block (2.99 against 1.51 m) and detailed routing left 253,000
# violations. Side by side in the middle, with the dispatcher, the AXI
# manager and every wire to the tiles, global routing at a tenth of every
# layer overflowed 4,640 tracks, most in the middle of the spine. Each pin
# edge carries 520 pins on 46.8 um, 3.4 times as dense as release 1.3's
# tables, so each keeps a strip of 8.64 um that reaches 4.32 um below the
# table; pairs on one channel stand 40 um apart, and rows stay free above
# and below every pair for the clamp bands.
set table_cell         fakeram7_64x256
set table_count        8
set table_pair_channels {1 1 3 3}
set table_pair_gap     40.0
set table_pin_strip    8.64
set table_strip_below  4.32
# Every overflow that stayed at global routing lay in the gcell row (0.57
# um) that a table's lower edge cut into, at a lower pin corner, where
# global routing counts the cut row's tracks as taken; lifted by 2.16 um the
# table took the overflow up with it. The tables stand so that their lower
# edges lie on that row's upper boundary.
set table_lift         2.36
# The two tables of a pair stood 0.014 um apart after snapping, which broke
# the spacing rule between their obstructions on M1 to M4
set table_pair_space   0.432

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Release 1.3's tables took the spine's whole height on M1 to M4, so its
# horizontal layers gave global routing every track. With a tenth of every
# layer kept, 17 tracks stayed over on the derivative, in the gaps between
# the pairs of a channel; with half as much on the horizontal layers, 15 on
# M6 at the tables' pin edges, where M6 alone crosses a table, as in release
# 1.3, which gave M6 every track; then 6 on the vertical layers at the
# tables' lower pin corners, which are taken whole as well.
set layer_adjustments   {M2 0.05 M3 0.0 M4 0.05 M5 0.0 M6 0.0 M7 0.1}

# The north tiles are 43 um taller than release 1.3's, so every AXI wire
# crosses about 200 um of tile on M7 without a buffer; the 1.1 GHz grade
# read 337 ps of slew on a 175 um port wire at the default rule. Given from
# the first route to the 880 port wires of the north and south edges, the
# rule left 220,000 to 320,000 violations after the detailed router's first
# pass, with wires of the rule written as taper wherever their vias could
# not keep it, and the router rested there in every run; without it the
# same layout converged to a few violations within the first start. The
# routed block's input port wires over 200 ps take the rule, as at the
# 1.1 GHz grade.
set port_wire_rule      {-width {M7 *2} -spacing {M7 *2}}
set port_wire_first_route 0
# Two neighbouring wide port wires over tile 1 were still shorted after two
# reroute rounds (11, 2 and 1 violations); each round halves what is left
set reroute_rounds      4
# The port wires' route left a read data input 0.4 ps short of hold at SS
# in sign-off, where the repair stage read -10.1 ps after it and did not
# repair it; a round on the extracted wires follows the route
set port_wire_repair    1
# Sign-off read the beam pipeline's west-to-east path at -5.4 ps where this
# stage read +20.3 ps, after the port wires beside it were routed again
set eco_setup_margin    40

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Beside its table's clock pin, the wrapper's ICGx2 still gave 79 ps of
# slew at the typical corner into the table's 25 fF clock pin, against 60
set table_clock_gate_cell ICGx5_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Repair on the routed block
# ------------------------------------------------------------------------------

# Two rounds took the routed block from -29.9 to -2.0 ps of setup at SS on
# the beam bus's middle segment, which crosses the whole 847 um spine in one
# cycle; a third round runs where any miss is left
set eco_rounds          3
