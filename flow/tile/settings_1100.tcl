# ==============================================================================
# settings_1100.tcl : tile settings of the 1.1 GHz grade
# ==============================================================================

# Release 1.3's floorplan, pins and banks: the low-power tile's settings
source flow/tile/settings_lp.tcl

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Placed for 909 ps, the kernel store's logic packs closer to the kernel
# SRAMs' pins, and one M2 gcell edge there ended a track over its adjusted
# capacity. M2 gives up half as much; the tile uses a tenth of its M2.
set layer_adjustments  {M2 0.05 M3 0.05 M4 0.1 M5 0.05 M6 0.1}
