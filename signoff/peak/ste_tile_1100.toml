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

# Peak workload: four clk_core cycles of the second node's coarse search in
# which all eight banks read at every edge (9,175.90 to 9,178.63 ns), the fill of one
# candidate group, as make rates-ste_tile_1100 traces it in the workload run. The
# window ends hold four edges at the 909 ps period. Each macro keeps the
# estimate of an access in every cycle (3.3 mW and 4.95 mW).
[power]
workload = "test=workload"
from_ns  = 9175.5
to_ns    = 9179.136
macro_mw = { fakeram_256x64 = 3.3, fakeram7_64x256 = 4.95 }
