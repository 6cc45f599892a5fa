# ==============================================================================
# ste_tile_w256.toml : sign-off configuration of the derivative's tile
# ==============================================================================
include = "signoff/ste_tile_w256.limits.toml"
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

# Partition budgets: 600 ps outside every port, leaving 570 ps at the top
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

# Structure
[[allow]]
what   = "constant_output"
names  = ["res_entry[48]"]
reason = "the lost flag: only the top writes lost entries, for seeds that it never dispatches"

[[allow]]
what   = "unread_input"
names  = ["ring_update", "scan_mode"]
reason = "the tile's ring segment captures only, and no tile logic changes in test mode"

# Crossings
[[crossing]]
scheme = "synchroniser"
from   = ["nodes_done_gray", "state"]
reason = "Gray-coded node count and the tile state, each through a two-stage synchronizer into clk_ring"

[[crossing]]
scheme = "qualified"
from   = ["node_cycles"]
to     = ["u_ring.node_cycles_held"]
reason = "the last node's cycle count is held until the next result, and is copied once the synchronized node count has moved"


# Peak workload: the second node's search in the workload run, every lane busy,
# and each macro at the specification's estimate for an access in every cycle
[power]
workload = "test=workload"
from_ns  = "search_from_ns"
to_ns    = "search_to_ns"
macro_mw = { fakeram7_64x256 = 4.5 }

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The tile bench's runs again with release 1.3's tile bound beside the
# derivative, every output compared at every edge. make w256-tree writes the
# renamed copy of release 1.3's tile, its macro models included.
[[extra_bench]]
top       = "ste_tile_tb"
files     = ["tb/ste_tile_tb.sv", "tb/w256/ste_tile_w256_lockstep.sv", "build/w256/reference/rel13_ste_tile.sv"]
inc       = ["tests/cases"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=jitter", "+test=edges", "+test=fit", "+test=errors", "+test=backpressure",
             "+test=reset", "+test=ring", "+test=jitter +seed=7", "+test=errors +seed=3"]
