# ==============================================================================
# ste_tile.toml : sign-off configuration of the tracking tile
# ==============================================================================
include = "signoff/ste_tile.limits.toml"
design  = "designs/ste_tile.json"

[files]
synth = "build/ste_tile/1_synth.v"
def   = "build/ste_tile/final.def"
gds   = "build/ste_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ste_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/ste_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Partition budgets: 600 ps outside every port, leaving 570 ps at the top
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
