# ==============================================================================
# ste_trk.toml : sign-off configuration of the tracking domain
# ==============================================================================
include = ["signoff/ste_trk.limits.toml", "flow/top/power_sources.toml"]
design  = "designs/ste_trk.json"

[files]
synth = "build/ste_trk/1_synth.v"
def   = "build/ste_trk/final.def"
gds   = "build/ste_trk/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ste_trk.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "trk_off"
sdc  = ["constraints/ste_trk.sdc"]
vars = { SIGNOFF_MODE = "trk_off" }

[[mode]]
name = "shift"
sdc  = ["constraints/ste_trk.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Scan pins carry no data outside shift; they keep the shift budget so their paths stay timed
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "trk_off"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "ste_tile"
lef  = "build/ste_tile/views/ste_tile.lef"
gds  = "build/ste_tile/final.gds"
lib  = { slow = "build/ste_tile/views/ste_tile_slow.lib", typical = "build/ste_tile/views/ste_tile_typical.lib", fast = "build/ste_tile/views/ste_tile_fast.lib" }


# Scan inserted by the layout flow
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow after synthesis"


# Peak workload: from the last tile's first load, with the seven others in
# search, to the first result write; tiles count at their own run's power.
# The ring clock runs at its signed-off period here, as the power check needs.
[power]
workload = "test=workload +ring_period_ns=20"
from_ns  = "peak_from_ns"
to_ns    = "peak_to_ns"
