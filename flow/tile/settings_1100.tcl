# ==============================================================================
# settings_1100.tcl : tile settings of the 1.1 GHz grade
# ==============================================================================

# Release 1.3's floorplan, pins and banks: the low-power tile's settings
source flow/tile/settings_lp.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Placed for 909 ps, the kernel store's logic packed closer to the lower pin
# corner of the east kernel SRAM, and global routing ended one horizontal
# track over on the gcell edge at that corner in three runs of four. The
# strip beside the kernel SRAMs' pins now reaches eight rows below them, so
# that the wires to the lowest pins turn in free rows.
set kernel_strip_below 2.16

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# At 909 ps the tile drew 60.5 mW, and its static drop on VDD read 0.510%
# against its 0.5% share, at the rd_data port buffers that fill the bottom
# row under their pins and at the clock tree's final buffers. The drop lies
# along the M1 rails between M5 straps, so the M5 straps come twice as
# often; the M6 straps and supply pins stay those of the 1.0 GHz tile.
set m5_strap_pitch     2.7

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# The M5 straps twice as often take more tracks of the layers below with
# their vias; M2 and M4 give global routing half as much as the low-power
# tile's settings. The tile uses a tenth of its M2 and a quarter of its M4.
set layer_adjustments  {M2 0.05 M3 0.05 M4 0.05 M5 0.05 M6 0.1}

# ------------------------------------------------------------------------------
# Repair on the routed tile
# ------------------------------------------------------------------------------

# Placement's buffer tree on scan_en left an INVx1 driving 16 clock gate and
# scan enable pins at 405 ps of slew on extracted wires, against 320, which
# the timer cannot see under case analysis
set held_port_repair   1
