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

# Peak workload: four clk_core cycles of the second node's coarse search in
# which all eight banks read at every edge (9,996.5 to 9,999.5 ns), the fill of one
# candidate group, as make rates-ste_tile_spare traces it in the workload run. The
# window ends hold four edges at the 1.0 ns period. Each macro keeps the
# estimate of an access in every cycle (3.0 mW and 4.5 mW).
[power]
workload = "test=workload"
from_ns  = 9996.0
to_ns    = 10000.0
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x256 = 4.5 }
