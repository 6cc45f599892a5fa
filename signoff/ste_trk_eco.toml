# ==============================================================================
# ste_trk_eco.toml : sign-off configuration of change 1, an ECO of the top
# ==============================================================================
include = ["signoff/ste_trk_eco.limits.toml", "flow/top/power_sources.toml", "signoff/ste_trk_common.toml",
           "$removed_cells"]
design  = "designs/ste_trk_eco.json"

# The cells that the patch removes, written by make from the patch of the
# build; runs before the ECO's layout exists name the stub that lists none
[vars]
removed_cells = "build/ste_trk_eco/removed.toml"

[files]
synth = "build/ste_trk_eco/1_synth.v"
def   = "build/ste_trk_eco/final.def"
gds   = "build/ste_trk_eco/final.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# The routed top of the frozen flow is the start. Kept:
#   pins, pin_order  the change adds, removes and moves no port
#   outline          die and core as frozen at RTL freeze
#   placement        no start cell moves; the patch removes only the cells
#                    that it lists in build/ste_trk_eco/removed.toml
#   clock_tree       no register is added; the three flops of stagger_tile
#                    leave their leaf nets, which keep every other sink
[frozen]
start  = "build/ste_trk/final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch drops the per-tile start stagger, whose register stagger_tile and decode have no load in the patched RTL, and the gates whose every load went to a patched cone, each listed by the patch script"

# ------------------------------------------------------------------------------
# Targets of the ECO, set from the patch (build/ste_trk_eco/patch.json)
# ------------------------------------------------------------------------------

# The patch copies 163 to 167 gates of the patched synthesis (builds so far)
# and puts one delay cell at a position table pin; its repair may add as
# many again, as buffers and sized copies on the changed paths alone
[[goal]]
figure = "cells_added"
max    = 335

# The cells that the patch sweeps (168 to 171 in the builds so far):
# stagger_tile's flops, its decode, the old cones of the 71 rebuilt register
# inputs and the 1.0 repair's buffers on them
[[goal]]
figure = "cells_removed"
max    = 175

# Every start cell is locked while the new cells are legalised
[[goal]]
figure = "cells_moved"
max    = 0

# Repair holds every start cell, so none changes its size
[[goal]]
figure = "cells_resized"
max    = 0

# The patch and its repair change the pins of about 520 nets; the router
# rips up and routes again their neighbours in the same windows, up to twice
# as many
[[goal]]
figure = "nets_rerouted"
max    = 1600

# The tile of release 1.0, hardened by its own flow
[[macro]]
name = "ste_tile"
lef  = "build/ste_tile/views/ste_tile.lef"
gds  = "build/ste_tile/final.gds"
lib  = { slow = "build/ste_tile/views/ste_tile_slow.lib", typical = "build/ste_tile/views/ste_tile_typical.lib", fast = "build/ste_tile/views/ste_tile_fast.lib" }

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The block bench's runs again with the offer spacing checked at the
# dispatcher's node ports: the bench itself sees a load's first read request,
# so an offer one or two cycles early would pass it
[[extra_bench]]
top       = "ste_trk_tb"
files     = ["build/eco/tree/tb/trk_axi_memory.sv", "build/eco/tree/tb/trk_load_checker.sv", "build/eco/tree/tb/trk_ring_driver.sv",
             "build/eco/tree/tb/trk_regulator.sv", "build/eco/tree/tb/trk_beam_checker.sv", "build/eco/tree/tb/ste_trk_tb.sv",
             "tb/eco/trk_offer_spacing.sv"]
inc       = ["build/eco/tree/tests/cases"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=jitter", "+test=seeds", "+test=reset_core", "+test=reset_ring",
             "+test=power", "+test=glitch", "+test=errors", "+test=abort", "+test=table_words", "+test=lost_runs",
             "+test=scan_power"]
