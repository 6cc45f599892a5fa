# ==============================================================================
# ste_tile_spare.toml : spare tile's power and IR drop at the peak workload
# ==============================================================================
include = "signoff/ste_tile_spare.limits.toml"
name    = "ste_tile_spare_peak"
design  = "designs/ste_tile_spare.json"

[files]
synth = "build/ste_tile_lp/1_synth.v"
def   = "build/ste_tile_spare/final.def"
gds   = "build/ste_tile_spare/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ste_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/ste_tile.sdc"]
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
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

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
# rates-ste_tile_spare), so the read path's 1.433 mW of dynamic power over
# the window (make read-path-ste_tile_spare on the level's whole sign-off
# run) rises by 1.433 x (1 / 0.3172 - 1) = 3.085 mW. That extra power is
# added to the eight bank macros, 3.0 + 3.085 / 8 = 3.386 mW each, and the
# kernel macros keep their estimate.
[power]
workload = "test=workload"
from_ns  = "search_from_ns"
to_ns    = "search_to_ns"
macro_mw = { fakeram_256x64 = 3.386, fakeram7_64x256 = 4.5 }
