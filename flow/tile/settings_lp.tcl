# ==============================================================================
# settings_lp.tcl : low-power tile settings beside the tile's own
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The gated kernel SRAM clocks moved the placement, and the lower pin corner
# of the east kernel SRAM, where its 256 read data wires turn south, ended
# global routing one track over on two gcell edges. One more site row of
# free strip along the kernel SRAMs' pins leaves those wires room.
set kernel_pin_strip   6.48
