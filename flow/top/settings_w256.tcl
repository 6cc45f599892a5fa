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
# pairs side by side in the middle of the spine, where the dispatcher that
# reads and writes every one of them stands. With 24 um between pairs, the
# facing pin edges overflowed global routing by 120 tracks. Spread under the
# tile columns, the tables' 4,096 data wires ran along the spine to the
# dispatcher: wire length doubled against release 1.3's block (2.99 against
# 1.51 m) and detailed routing left 253,000 violations in the spine. The
# pairs stand together again, 40 um apart, which leaves 25 um between the
# pin strips of facing edges, and rows stay free above and below every pair
# for the clamp bands.
set table_cell         fakeram7_64x256
set table_count        8
set table_pair_gap     40.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The north tiles are 43 um taller than release 1.3's, so every AXI wire
# crosses about 200 um of tile on M7 without a buffer; the 1.1 GHz grade
# read 337 ps of slew on a 175 um port wire at the default rule. Every port
# wire across a tile takes twice the M7 width and spacing from the first route.
set port_wire_rule      {-width {M7 *2} -spacing {M7 *2}}
set port_wire_first_route 1
