# ==============================================================================
# ste_trk_metal.toml : metal-only block's power and IR drop at peak workload
# ==============================================================================
include = ["signoff/ste_trk_metal.limits.toml", "flow/top/power_sources.toml"]
name    = "ste_trk_metal_peak"
design  = "designs/ste_trk_metal.json"

[files]
synth = "build/ste_trk_metal/1_synth.v"
def   = "build/ste_trk_metal/final.def"
gds   = "build/ste_trk_metal/final.gds"

# The tile at its own peak run's power
[[macro]]
name   = "ste_tile"
lef    = "build/ste_tile_spare/views/ste_tile.lef"
gds    = "build/ste_tile_spare/final.gds"
lib    = { slow = "build/ste_tile_spare/views/ste_tile_slow.lib", typical = "build/ste_tile_spare/views/ste_tile_typical.lib", fast = "build/ste_tile_spare/views/ste_tile_fast.lib" }
report = "build/signoff/ste_tile_spare_peak/report.json"

# The modes, macros and scan ports are those of signoff/ste_trk_common.toml,
# which is left out because its [power] table names the level's own window.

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

# Scan pins carry no data outside shift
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

# Scan inserted by the layout flow
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow after synthesis"

# Peak workload: the last tile's first load in the level's workload run, its
# 576 read beats at one a cycle while the seven other tiles search, with
# 50.02% of the beam bus bits changing a cycle. make peak-window-ste_trk_metal
# measures the ends, 56346.1 and 56922.1 ns at 1 ns, at which
# the read channel carries 1.0000 beats a cycle. Each tile counts at the
# power_mw of its own peak run (signoff/peak/ste_tile_spare.toml, run with
# --only power,ir), 72.957 mW.
[power]
workload = "test=workload +ring_period_ns=20"
from_ns  = 56346.1
to_ns    = 56922.1
macro_mw = { ste_tile = 72.957 }
