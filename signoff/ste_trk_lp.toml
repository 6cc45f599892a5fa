# ==============================================================================
# ste_trk_lp.toml : sign-off configuration of change 2 at the block
# ==============================================================================
include = ["signoff/ste_trk_lp.limits.toml", "flow/top/power_sources.toml", "signoff/ste_trk_common.toml"]
design  = "designs/ste_trk_lp.json"

[files]
synth = "build/ste_trk_lp/1_synth.v"
def   = "build/ste_trk_lp/final.def"
gds   = "build/ste_trk_lp/final.gds"

# The low-power tile, with its own sign-off run's report and power; the
# release 1.0 tile's entry stands in the other top configurations alone
[[macro]]
name   = "ste_tile"
lef    = "build/ste_tile_lp/views/ste_tile.lef"
gds    = "build/ste_tile_lp/final.gds"
lib    = { slow = "build/ste_tile_lp/views/ste_tile_slow.lib", typical = "build/ste_tile_lp/views/ste_tile_typical.lib", fast = "build/ste_tile_lp/views/ste_tile_fast.lib" }
report = "build/signoff/ste_tile_lp/report.json"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# Release 1.1's routed block is the start. Kept:
#   pins, pin_order  the block's ports are those of release 1.1
#   outline          die and core as frozen at RTL freeze
#   placement        every cell of release 1.1 stays where it is; the tiles
#                    are the same abstract in the same places
#   clock_tree       the top's trunk and leaves are release 1.1's
[frozen]
start  = "build/ste_trk_eco/final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a pin-compatible refresh of the tile macro: the new tile has release 1.0's abstract, so the block keeps every cell and wire of release 1.1 and reads the new tile's timing views and GDS"

# The new views need no repair, so the block adds, moves and reroutes nothing
# and has no goals of its own on those counts. Its final DEF equals the start
# byte for byte (make frozen-ste_trk_lp).
