# ==============================================================================
# ste_trk_metal.toml : sign-off configuration of change 3, metal-only
# ==============================================================================
include = ["signoff/ste_trk_metal.limits.toml", "flow/top/power_sources.toml", "signoff/ste_trk_common.toml"]
design  = "designs/ste_trk_metal.json"

[files]
synth = "build/ste_trk_metal/1_synth.v"
def   = "build/ste_trk_metal/final.def"
gds   = "build/ste_trk_metal/final.gds"

# The spare tile, with its own sign-off run's report and power
[[macro]]
name   = "ste_tile"
lef    = "build/ste_tile_spare/views/ste_tile.lef"
gds    = "build/ste_tile_spare/final.gds"
lib    = { slow = "build/ste_tile_spare/views/ste_tile_slow.lib", typical = "build/ste_tile_spare/views/ste_tile_typical.lib", fast = "build/ste_tile_spare/views/ste_tile_fast.lib" }
report = "build/signoff/ste_tile_spare/report.json"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# The block with spare cells is the start, as the base layers of a taped-out
# chip. Kept:
#   base_layers      every cell, spare and fill, in its place and size
#   pins, pin_order  the block's ports are those of release 1.2
#   outline          die and core as frozen at RTL freeze
#   clock_tree       no register is added, moved or reconnected
#   layers M8, M9    the supply straps; M1 is not kept, because every pin
#                    connection that the change makes or breaks adds or
#                    removes a V1 via on an M1 cell pin, and M2 is not kept,
#                    because it carries the followpin rails with the signal
#                    wires
[frozen]
start  = "build/ste_trk_spare/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "a metal-only change: read_error and write_error hold from one seed load to the next, rewired from spare cells on the base layers of ste_trk_spare; every cell stays in its place, and of the metal layers only the supply layers M8 and M9 stay as they were, since each rewired cell pin adds or removes a V1 via on M1 and the signal routing shares M2 with the followpin rails"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The block bench's runs again with the offer spacing checked at the
# dispatcher's node ports, as at ste_trk_lp. Sign-off takes at most twelve
# runs a bench, so the hold of the error flags runs inside the errors run.
[[extra_bench]]
top       = "ste_trk_tb"
files     = ["build/metal/tree/tb/trk_axi_memory.sv", "build/metal/tree/tb/trk_load_checker.sv", "build/metal/tree/tb/trk_ring_driver.sv",
             "build/metal/tree/tb/trk_regulator.sv", "build/metal/tree/tb/trk_beam_checker.sv", "build/metal/tree/tb/ste_trk_tb.sv",
             "tb/eco/trk_offer_spacing.sv"]
inc       = ["build/metal/tree/tests/cases"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=jitter", "+test=seeds", "+test=reset_core", "+test=reset_ring",
             "+test=power", "+test=glitch", "+test=errors", "+test=abort", "+test=table_words", "+test=lost_runs",
             "+test=scan_power"]

# Power requests with a regulator that keeps VDD_TRK on while pwr_req is 0,
# the four-step power sequence and a ring reset alone, each with a checked
# volume
[[extra_bench]]
top       = "ste_trk_kept_on_tb"
files     = ["build/metal/tree/tb/trk_axi_memory.sv", "build/metal/tree/tb/trk_load_checker.sv", "build/metal/tree/tb/trk_ring_driver.sv",
             "build/metal/tree/tb/trk_beam_checker.sv", "tb/power/trk_kept_on_regulator.sv", "tb/power/ste_trk_kept_on_tb.sv"]
inc       = ["build/metal/tree/tests/cases"]
timescale = "1ns/1ps"
plusargs  = ["+test=kept_on", "+test=reset_ring_kept_on"]
