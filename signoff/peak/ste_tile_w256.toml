# ==============================================================================
# ste_tile_w256.toml : derivative tile's power and IR drop at peak workload
# ==============================================================================
include = "signoff/ste_tile_w256.limits.toml"
name    = "ste_tile_w256_peak"
design  = "designs/ste_tile_w256.json"

[files]
synth = "build/ste_tile_w256/1_synth.v"
def   = "build/ste_tile_w256/final.def"
gds   = "build/ste_tile_w256/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ste_tile_w256.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/ste_tile_w256.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Port drivers and loads
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Macros
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Scan inserted by the layout flow
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow after synthesis"

# Peak workload: the level's own search window, with every bank reading in
# every cycle. The banks read in 31.72% of the window's bank-cycles (make
# rates-ste_tile_w256), so the read path's 1.565 mW of dynamic power over
# the window (make read-path-ste_tile_w256 on the level's whole sign-off
# run) rises by 1.565 x (1 / 0.3172 - 1) = 3.369 mW. That extra power goes
# to the eight banks, 4.5 + 3.369 / 8 = 4.921 mW each. The two kernel
# macros have the same master and so take it too, which adds 0.842 mW more
# than the peak needs.
[power]
workload = "test=workload"
from_ns  = "search_from_ns"
to_ns    = "search_to_ns"
macro_mw = { fakeram7_64x256 = 4.921 }
