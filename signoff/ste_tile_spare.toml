# ==============================================================================
# ste_tile_spare.toml : sign-off configuration of the tile with spare cells
# ==============================================================================
include = "signoff/ste_tile_spare.limits.toml"
design  = "designs/ste_tile_spare.json"

# The function is the low-power tile's, so its synthesis is the reference
[files]
synth = "build/ste_tile_lp/1_synth.v"
def   = "build/ste_tile_spare/final.def"
gds   = "build/ste_tile_spare/final.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# The routed low-power tile of release 1.2 is the start. Kept:
#   pins, pin_order  the block's wires land on the same pins, in the same order
#   outline          die and core as frozen at RTL freeze
#   placement        every start cell stays where it is, with its master
#   clock_tree       the tree's cells, places and sinks
#   netlist          every start cell and connection
# The spare clusters (spare logic cells and their tie cells, all named
# spare_*) are the only cells added; fill is not compared.
[frozen]
start  = "build/ste_tile_lp/final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_*"]
reason = "spare cell clusters go into free sites of the routed low-power tile as base layers for later metal-only changes; every start cell, connection and pin stays, and only the added spare_* instances, whose inputs are tied and outputs open, differ"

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
