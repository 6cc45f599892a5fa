# ==============================================================================
# ste_trk_w256.toml : sign-off configuration of the derivative's block
# ==============================================================================
include = ["signoff/ste_trk_w256.limits.toml", "flow/top/power_sources_w256.toml"]
design  = "designs/ste_trk_w256.json"

[files]
synth = "build/ste_trk_w256/1_synth.v"
def   = "build/ste_trk_w256/final.def"
gds   = "build/ste_trk_w256/final.gds"

# The derivative's tile, with its own sign-off run's report and power
[[macro]]
name   = "ste_tile"
lef    = "build/ste_tile_w256/views/ste_tile.lef"
gds    = "build/ste_tile_w256/final.gds"
lib    = { slow = "build/ste_tile_w256/views/ste_tile_slow.lib", typical = "build/ste_tile_w256/views/ste_tile_typical.lib", fast = "build/ste_tile_w256/views/ste_tile_fast.lib" }
report = "build/signoff/ste_tile_w256/report.json"

# ------------------------------------------------------------------------------
# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ste_trk_w256.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "trk_off"
sdc  = ["constraints/ste_trk_w256.sdc"]
vars = { SIGNOFF_MODE = "trk_off" }

[[mode]]
name = "shift"
sdc  = ["constraints/ste_trk_w256.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Scan pins carry no data outside shift; they keep the shift budget so their paths stay timed
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "trk_off"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Macros
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]



# Ports that the interface fixes
[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
          "axi_arburst[0]", "axi_arburst[1]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
          "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awburst[0]", "axi_awburst[1]",
          "axi_awid[0]", "axi_awid[1]", "axi_awid[2]", "axi_awid[3]",
          "axi_awlen[0]", "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]",
          "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]",
          "axi_awsize[0]", "axi_awsize[1]", "axi_awsize[2]"]
reason = "reads are 32-byte INCR bursts of at most 16 beats, and result writes single 8-byte INCR beats with ID 0, as the interface fixes them"

[[allow]]
what   = "unread_input"
names  = ["axi_bid[0]", "axi_bid[1]", "axi_bid[2]", "axi_bid[3]"]
reason = "every write uses ID 0, so the write response ID carries nothing"

# Crossings
[[crossing]]
scheme = "synchroniser"
from   = ["pwr_good"]
reason = "the regulator's power-good, asynchronous, through a two-stage synchronizer into each domain"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
to     = ["u_reset_control.u_core_reset_sync.sync_stage1", "u_reset_control.u_core_reset_sync.sync_stage2",
          "u_reset_control.u_ring_reset_sync.sync_stage1", "u_reset_control.u_ring_reset_sync.sync_stage2"]
modes  = ["func", "trk_off"]
reason = "each reset asserts its own two-stage synchronizer asynchronously and leaves it on the clock"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["func", "trk_off"]
reason = "the core reset also acts from its asynchronous assertion, on the AXI handshake outputs and the clamps of the outputs that top logic reads (interface, resets of one domain); its release reaches registers only through the synchronizer's last stage"

[[crossing]]
scheme = "synchroniser"
from   = ["u_dispatcher.aborted", "u_dispatcher.busy", "u_dispatcher.parity", "u_dispatcher.read_error",
          "u_dispatcher.refused", "u_dispatcher.seeds_valid", "u_dispatcher.write_error",
          "u_power_sequencer.clamp", "u_power_sequencer.power_fault", "u_power_sequencer.tile_ready",
          "u_ring_crossing.core_nodes_gray", "u_ring_power_control.isolation_request",
          "u_ring_segment.command_request"]
reason = "status levels and the Gray-coded node count into clk_ring, and the isolation request and command toggles into clk_core, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_segment.configuration"]
reason = "the ring configuration holds still while a command is pending, and the dispatcher takes it only on a command through the command synchronizer"

[[crossing]]
scheme = "static"
from   = ["u_tile0.res_entry[48]", "u_tile1.res_entry[48]", "u_tile2.res_entry[48]", "u_tile3.res_entry[48]",
          "u_tile4.res_entry[48]", "u_tile5.res_entry[48]", "u_tile6.res_entry[48]", "u_tile7.res_entry[48]"]
reason = "the lost flag of a tile result, which a tile drives at 0 and its view therefore leaves untimed"

# Scan inserted by the layout flow
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow after synthesis"


# Peak workload: from the last tile's first load, with the seven others in
# search, to the first result write; tiles count at their own run's power.
# The ring clock runs at its signed-off period here, as the power check needs.
[power]
workload = "test=workload +ring_period_ns=20"
from_ns  = "peak_from_ns"
to_ns    = "peak_to_ns"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The block bench's runs again with the offer spacing checked at the
# dispatcher's node ports, as at ste_trk_metal
[[extra_bench]]
top       = "ste_trk_tb"
files     = ["build/w256/tree/tb/trk_axi_memory.sv", "build/w256/tree/tb/trk_load_checker.sv", "build/w256/tree/tb/trk_ring_driver.sv",
             "build/w256/tree/tb/trk_regulator.sv", "build/w256/tree/tb/trk_beam_checker.sv", "build/w256/tree/tb/ste_trk_tb.sv",
             "tb/eco/trk_offer_spacing.sv"]
inc       = ["build/w256/tree/tests/cases"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=jitter", "+test=seeds", "+test=reset_core", "+test=reset_ring",
             "+test=power", "+test=glitch", "+test=errors", "+test=abort", "+test=table_words", "+test=lost_runs",
             "+test=scan_power"]

# Review case E5: a volume of 16 nodes with every seed dispatched, each
# result and the volume checked against the bound
[[extra_bench]]
top       = "ste_trk_full_volume_tb"
files     = ["build/w256/tree/tb/trk_axi_memory.sv", "build/w256/tree/tb/trk_load_checker.sv", "build/w256/tree/tb/trk_ring_driver.sv",
             "build/w256/tree/tb/trk_regulator.sv", "build/w256/tree/tb/trk_beam_checker.sv", "tb/w256/ste_trk_full_volume_tb.sv"]
inc       = ["build/w256/tree/tests/cases"]
timescale = "1ns/1ps"
plusargs  = ["+test=full_volume"]

# Power requests with a regulator that keeps VDD_TRK on while pwr_req is 0,
# the four-step power sequence and a ring reset alone, each with a checked
# volume
[[extra_bench]]
top       = "ste_trk_kept_on_tb"
files     = ["build/w256/tree/tb/trk_axi_memory.sv", "build/w256/tree/tb/trk_load_checker.sv", "build/w256/tree/tb/trk_ring_driver.sv",
             "build/w256/tree/tb/trk_beam_checker.sv", "tb/power/trk_kept_on_regulator.sv", "tb/power/ste_trk_kept_on_tb.sv"]
inc       = ["build/w256/tree/tests/cases"]
timescale = "1ns/1ps"
plusargs  = ["+test=kept_on +cases=build/w256/tree/tests/cases", "+test=reset_ring_kept_on +cases=build/w256/tree/tests/cases"]
