# ==============================================================================
# ste_tile_lp.toml : sign-off configuration of the low-power tile
# ==============================================================================
include = "signoff/ste_tile_lp.limits.toml"
design  = "designs/ste_tile_lp.json"

[files]
synth = "build/ste_tile_lp/1_synth.v"
def   = "build/ste_tile_lp/final.def"
gds   = "build/ste_tile_lp/final.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# The routed tile of release 1.0 is the start. Kept:
#   pins, pin_order  the top's wires land on the same pins, in the same order
#   outline          die and core as frozen at RTL freeze
# Cells, the clock tree and the wires are built again by the tile's own flow.
[frozen]
start  = "build/ste_tile/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "a pin-compatible refresh of the hard macro: the block's routed top keeps every wire to the tile, so the pins, their order and the outline stay as release 1.0 drew them"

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
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x256 = 4.5 }

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The tile bench's runs again with release 1.0's tile bound beside the new
# one, every output compared at every edge: the tile bench checks results by
# value and would not see one that comes a cycle late. make lp-tree writes
# the renamed copy of release 1.0's tile.
[[extra_bench]]
top       = "ste_tile_tb"
files     = ["tb/ste_tile_tb.sv", "tb/lp/ste_tile_lockstep.sv", "build/lp/reference/rel10_ste_tile.sv"]
inc       = ["tests/cases"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=jitter", "+test=edges", "+test=fit", "+test=errors", "+test=backpressure",
             "+test=reset", "+test=ring", "+test=jitter +seed=7", "+test=errors +seed=3"]
