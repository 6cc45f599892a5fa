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

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# With the wider strip one vertical gcell edge still ended a track over its
# adjusted capacity (25 of 24), at the lower pin corner of the east kernel
# SRAM, where the tile's own notes place the same corner. The vertical layers
# give up half as much there; the horizontal ones keep the tile's setting.
set layer_adjustments  {M2 0.1 M3 0.05 M4 0.1 M5 0.05 M6 0.1}
