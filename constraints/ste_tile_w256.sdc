# ==============================================================================
# ste_tile_w256.sdc : derivative tile constraints, every macro a 64x256
# ==============================================================================
# Units are ps and fF, those of the standard cell libraries. The mode comes
# from SIGNOFF_MODE (func or shift); the layout flow reads the func mode.

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 1000
  set ring_period 20000
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Tile state and node count enter the ring through synchronizers, and the node
# cycles are copied only once the synchronized count has moved, when they have
# settled. So the crossing needs a bound on skew between bits, not a hold check.
# clk_core to clk_ring: synchronizer inputs and the settled node cycles, within one clk_core period
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_ring]
# clk_core to clk_ring: asynchronous clocks, hold between them has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

if {$mode eq "shift"} {
  # Scan shift: every scan flop takes SI and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift: the top holds scan_mode for the whole test
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Functional mode: scan flops take D, clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: scan test off
  set_case_analysis 0 [get_ports scan_mode]
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

# Views for the top leave the drivers out, since the top times its own
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays get twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# ------------------------------------------------------------------------------
# Ports on clk_core
# ------------------------------------------------------------------------------

# Every port is registered inside the tile and leaves 600 ps to the top
set core_inputs [get_ports {
  rst_core_n node_valid node_seed[*] rdreq_ready rd_valid rd_data[*] rd_kernel rd_err
  res_ready cfg_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
}]
set core_outputs [get_ports {
  node_ready rdreq_valid rdreq_addr[*] rdreq_len[*] rdreq_kernel rdreq_last res_valid
  res_entry[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
}]
set core_outside [at_mean_arrival clk_core]

set_input_delay {*}$core_outside -max 600 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 600 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ------------------------------------------------------------------------------
# Ports on clk_ring
# ------------------------------------------------------------------------------

# Scan chain 11 holds the clk_ring registers
set ring_inputs [get_ports {rst_ring_n ring_in ring_shift ring_capture ring_update scan_in[11]}]
set ring_outputs [get_ports {ring_out scan_out[11]}]
set ring_outside [at_mean_arrival clk_ring]

set_input_delay {*}$ring_outside -max 600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 600 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
