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
# reads and writes every one of them stands. Rows stay free above and below
# them for the clamp bands. Facing pin edges of neighbouring pairs share a
# gap that holds both pin strips and their hold buffers.
set table_cell         fakeram7_64x256
set table_count        8
set table_pair_gap     24.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The north tiles are 43 um taller than release 1.3's, so every AXI wire
# crosses about 200 um of tile on M7 without a buffer; the 1.1 GHz grade
# read 337 ps of slew on a 175 um port wire at the default rule. Every port
# wire across a tile takes twice the M7 width and spacing from the first route.
set port_wire_rule      {-width {M7 *2} -spacing {M7 *2}}
set port_wire_first_route 1
