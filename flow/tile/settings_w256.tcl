# ==============================================================================
# settings_w256.tcl : tile settings of the derivative on the 64x256 SRAM
# ==============================================================================

# Release 1.3's function: the low-power tile's settings
source flow/tile/settings_lp.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Ten fakeram7_64x256 (15,560 um2) and about 5,600 um2 of cells and taps at
# 53% give a core of about 40,300 um2: 94 die steps a side
set frozen_die         {203.04 203.04}

# Banks in two columns of four along the west and east edges, the kernel
# SRAMs north of the middle between them. Every macro of the tile has 262
# signal pins on one edge, so each bank gets the kernel SRAMs' strip.
set bank_column_size   4
set bank_pin_strip     6.48
# The lower pin corner of the east kernel SRAM, where its 256 read data wires
# turn south, ended global routing one vertical track over (21 of 21 with
# 22 asked) once the SRAM clock gates had moved. The bank columns leave 134
# um between them, so the kernel channel widens from 28.08 to 38.88 um and
# the free strip reaches 16 rows below the kernel SRAMs.
set kernel_channel     38.88
set kernel_strip_below 4.32
# The kernel SRAMs stand this far below the core's north edge, so that the
# band above them carries the wires between the bank columns
set kernel_top_gap     8.64
# Signal pins stay between the bank columns, clear of their pin strips
set pin_column_clearance 2.16

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The 1.1 GHz tile read 0.510% of VDD drop at a 5.4 um M5 pitch along the M1
# rails between straps; the derivative's logic draws as much, so the M5
# straps come every 2.7 um from the start
set m5_strap_pitch     2.7

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# A tile has 2,620 SRAM inputs, each with 50 ps of hold at every corner. On
# the registers' leaves the SRAM clocks arrived 10 to 23 ps after the
# registers' mean, behind their clock gates, and hold repair put 5,693
# buffers on them. The clock gates move up the tree to lead by about 45 ps
# at the fast corner, which the paths into the SRAMs pay for at setup. Moved
# once to the net with the nearest sink's arrival, 3 of 10 SRAMs still
# arrived within 6 ps of the mean, so a gate whose SRAM leads by less than
# half of it climbs a level once. The banks then lead by 12 to 50 ps at FF.
set macro_clock_advance 45

# The working sign-off run read +4.7 ps of hold at FF where the flow's own
# extraction read +6.2 ps, and hold inside a block reads 4 to 6 ps worse in
# flat timing of the level above, so repair aims 4 ps further
set hold_margin        10

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# As the 1.1 GHz tile with the same strap pitch, but for the vertical M3 and
# M5, which global routing takes whole: with the wider kernel channel the
# lower pin corner of the east kernel SRAM still ended two vertical tracks
# over, at a gcell whose M3 the SRAM covers and whose M5 the straps every
# 2.7 um thin out. The detailed router ended every run of the tile with no
# violation, so the global router may count every vertical track there.
set layer_adjustments  {M2 0.05 M3 0.0 M4 0.05 M5 0.0 M6 0.1}

# ------------------------------------------------------------------------------
# Repair on the routed tile
# ------------------------------------------------------------------------------

# scan_en's buffer tree is checked and repaired with the port switching, as
# at the 1.1 GHz tile
set held_port_repair   1
