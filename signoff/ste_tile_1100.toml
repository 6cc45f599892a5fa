# ==============================================================================
# ste_tile_1100.toml : sign-off configuration of the 1.1 GHz grade's tile
# ==============================================================================
include = "signoff/ste_tile_1100.limits.toml"
design  = "designs/ste_tile_1100.json"

[files]
synth = "build/ste_tile_1100/1_synth.v"
def   = "build/ste_tile_1100/final.def"
gds   = "build/ste_tile_1100/final.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# The grade is a new layout of release 1.3's function, so that a chip can
# take either grade's tile in the same place. Kept from the 1.0 GHz tile:
#   pins, pin_order  the block's wires land on the same pins, in the same order
#   outline          die and core as frozen at RTL freeze
[frozen]
start  = "build/ste_tile_spare/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the 1.1 GHz grade's tile is a new layout of release 1.3's function for a 909 ps clock; its pins, their order and the outline are those of the 1.0 GHz tile, so that the block's wires land on it in the same place, and every cell, wire and the clock tree are new"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ste_tile_1100.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/ste_tile_1100.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Partition budgets: 509 ps outside every clk_core port, leaving 479 ps at the
# top; the clk_ring ports keep 600 ps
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
# and each macro at the specification's estimate for an access in every cycle,
# scaled to 1.1 GHz
[power]
workload = "test=workload"
from_ns  = "search_from_ns"
to_ns    = "search_to_ns"
macro_mw = { fakeram_256x64 = 3.3, fakeram7_64x256 = 4.95 }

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
timescale = "1ns/100fs"
plusargs  = ["+test=workload", "+test=jitter", "+test=edges", "+test=fit", "+test=errors", "+test=backpressure",
             "+test=reset", "+test=ring", "+test=jitter +seed=7", "+test=errors +seed=3"]
