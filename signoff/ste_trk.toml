# ==============================================================================
# ste_trk.toml : sign-off configuration of the tracking domain
# ==============================================================================
include = ["signoff/ste_trk.limits.toml", "flow/top/power_sources.toml", "signoff/ste_trk_common.toml"]
design  = "designs/ste_trk.json"

[files]
synth = "build/ste_trk/1_synth.v"
def   = "build/ste_trk/final.def"
gds   = "build/ste_trk/final.gds"
