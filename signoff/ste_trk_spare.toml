# ==============================================================================
# ste_trk_spare.toml : sign-off configuration of the block with spare cells
# ==============================================================================
include = ["signoff/ste_trk_spare.limits.toml", "flow/top/power_sources.toml", "signoff/ste_trk_common.toml"]
design  = "designs/ste_trk_spare.json"

# The function is release 1.2's, so the low-power block's synthesis is the
# reference
[files]
synth = "build/ste_trk_lp/1_synth.v"
def   = "build/ste_trk_spare/final.def"
gds   = "build/ste_trk_spare/final.gds"

# The spare tile, with its own sign-off run's report and power; the release
# 1.0 tile's entry stands in the other top configurations alone
[[macro]]
name   = "ste_tile"
lef    = "build/ste_tile_spare/views/ste_tile.lef"
gds    = "build/ste_tile_spare/final.gds"
lib    = { slow = "build/ste_tile_spare/views/ste_tile_slow.lib", typical = "build/ste_tile_spare/views/ste_tile_typical.lib", fast = "build/ste_tile_spare/views/ste_tile_fast.lib" }
report = "build/signoff/ste_tile_spare/report.json"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# The routed low-power block of release 1.2 is the start. Kept:
#   pins, pin_order  the block's ports are those of release 1.2
#   outline          die and core as frozen at RTL freeze
#   placement        every start cell stays where it is, with its master;
#                    the spare tiles are the same abstract in the same places
#   clock_tree       the top's trunk and leaves
#   netlist          every start cell and connection
# The spare clusters (spare logic cells and their tie cells, all named
# spare_*) are the only cells added; fill is not compared.
[frozen]
start  = "build/ste_trk_lp/final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_*"]
reason = "spare cell clusters go into free sites of the always-on spine of the routed low-power block as base layers for later metal-only changes, and the spare tiles have the low-power tile's abstract; every start cell, connection and pin stays, and only the added spare_* instances, whose inputs are tied and outputs open, differ"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The block bench's runs again with the offer spacing checked at the
# dispatcher's node ports, as at ste_trk_eco
[[extra_bench]]
top       = "ste_trk_tb"
files     = ["build/lp/tree/tb/trk_axi_memory.sv", "build/lp/tree/tb/trk_load_checker.sv", "build/lp/tree/tb/trk_ring_driver.sv",
             "build/lp/tree/tb/trk_regulator.sv", "build/lp/tree/tb/trk_beam_checker.sv", "build/lp/tree/tb/ste_trk_tb.sv",
             "tb/eco/trk_offer_spacing.sv"]
inc       = ["build/lp/tree/tests/cases"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=jitter", "+test=seeds", "+test=reset_core", "+test=reset_ring",
             "+test=power", "+test=glitch", "+test=errors", "+test=abort", "+test=table_words", "+test=lost_runs",
             "+test=scan_power"]
