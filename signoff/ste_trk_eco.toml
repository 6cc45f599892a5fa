# ==============================================================================
# ste_trk_eco.toml : sign-off configuration of change 1, an ECO of the top
# ==============================================================================
include = ["signoff/ste_trk_eco.limits.toml", "flow/top/power_sources.toml", "signoff/ste_trk_common.toml"]
design  = "designs/ste_trk_eco.json"

[files]
synth = "build/ste_trk_eco/1_synth.v"
def   = "build/ste_trk_eco/final.def"
gds   = "build/ste_trk_eco/final.gds"
