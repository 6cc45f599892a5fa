# ==============================================================================
# ste_tile_1100.toml : grade tile's power and IR drop at the peak workload
# ==============================================================================
include = "signoff/ste_tile_1100.limits.toml"
name    = "ste_tile_1100_peak"
design  = "designs/ste_tile_1100.json"

[files]
synth = "build/ste_tile_1100/1_synth.v"
def   = "build/ste_tile_1100/final.def"
gds   = "build/ste_tile_1100/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ste_tile_1100.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/ste_tile_1100.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Port drivers and loads
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.509]
output_ns = [0.0, 0.509]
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

# Peak workload: the level's own search window at 909 ps, with every bank
# reading in every cycle. The banks read in 31.72% of the window's
# bank-cycles (make rates-ste_tile_1100), so the read path's 1.599 mW of
# dynamic power over the window (make read-path-ste_tile_1100 on the level's
# power run) rises by 1.599 x (1 / 0.3172 - 1) = 3.442 mW. That extra power
# is added to the eight bank macros, 3.3 + 3.442 / 8 = 3.730 mW each, and the
# kernel macros keep their scaled estimate.
[power]
workload = "test=workload"
from_ns  = "search_from_ns"
to_ns    = "search_to_ns"
macro_mw = { fakeram_256x64 = 3.730, fakeram7_64x256 = 4.95 }
