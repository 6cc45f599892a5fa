# ==============================================================================
# ste_trk.toml : sign-off configuration of the tracking domain
# ==============================================================================
include = ["signoff/ste_trk.limits.toml", "flow/top/power_sources.toml", "signoff/ste_trk_common.toml"]
design  = "designs/ste_trk.json"

[files]
synth = "build/ste_trk/1_synth.v"
def   = "build/ste_trk/final.def"
gds   = "build/ste_trk/final.gds"

# The tile of release 1.0, hardened by its own flow
[[macro]]
name = "ste_tile"
lef  = "build/ste_tile/views/ste_tile.lef"
gds  = "build/ste_tile/final.gds"
lib  = { slow = "build/ste_tile/views/ste_tile_slow.lib", typical = "build/ste_tile/views/ste_tile_typical.lib", fast = "build/ste_tile/views/ste_tile_fast.lib" }
