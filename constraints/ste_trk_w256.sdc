# ==============================================================================
# ste_trk_w256.sdc : derivative block constraints, every macro a 64x256
# ==============================================================================
# Units are ps and fF. SIGNOFF_MODE selects the mode; the layout flow reads
# the func mode.

source /opt/signoff/sdc.tcl

set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Scan shift runs every clock at 100 MHz
if {$sdc_mode eq "shift"} {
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

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  # Shift mode: every scan flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: reset synchronizers bypassed, clamps open, VDD_TRK requested
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Functional modes: scan flops take their data inputs
  set_case_analysis 0 [get_ports scan_en]
  # Functional modes: reset synchronizers and clamps in use
  set_case_analysis 0 [get_ports scan_mode]
}

# Output pins of one register per tile, and the level on each while the
# register holds value. Netlist readers differ in the escapes that they keep
# in bracketed names, so the tile number is taken from the name found.
proc register_outputs {pattern value} {
  set outputs {}
  foreach cell [get_cells $pattern] {
    set name [string map [list "\\" ""] [get_full_name $cell]]
    if {![regexp {\[([0-7])\]} $name match tile]} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    set level $value
    if {[string match */QN [get_full_name $pin]]} {
      set level [expr {1 - $value}]
    }
    dict set outputs $tile [list $level $pin]
  }
  if {[dict size $outputs] != 8} {
    error "ste_trk.sdc: $pattern gives [dict size $outputs] tile registers, not 8"
  }
  return $outputs
}

# With VDD_TRK off the tile outputs float. The tile clocks stay defined here,
# although the sequencer stops them, so that the paths into the unpowered
# tiles stay constrained; no path out of a tile is live.
if {$sdc_mode eq "trk_off"} {
  set core_clamps [register_outputs u_power_sequencer.clamp* 1]
  set ring_clamps [register_outputs u_ring_power_control.ring_clamp* 1]
  for {set tile 0} {$tile < 8} {incr tile} {
    # trk_off: the core sequencer holds the tile's clk_core clamp engaged, so
    # no path from its clk_core and scan outputs is live
    set_case_analysis {*}[dict get $core_clamps $tile]
    # trk_off: the ring bypasses the unpowered tile and its ring clamp stays
    # engaged, so no path from its ring output or ring scan chain is live
    set_case_analysis {*}[dict get $ring_clamps $tile]
  }
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

# Views for the level above leave the drivers out, since it times its own
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The position table view is typical only, so its delays get twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# clk_core to clk_ring: status through synchronizers, bounded to one clk_core period
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_ring]
# clk_core to clk_ring: asynchronous clocks, so a hold check has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# clk_ring to clk_core: requests through synchronizers and static configuration, bounded to one clk_core period
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_ring] -to [get_clocks clk_core]
# clk_ring to clk_core: asynchronous clocks, so a hold check has no meaning
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Ports on clk_core
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]
if {$sdc_mode eq "shift"} {
  set axi_budget [expr {0.3 * $core_period}]
  set beam_budget [expr {0.3 * $core_period}]
} else {
  set axi_budget 450
  set beam_budget 400
}

# AXI manager, north edge
set axi_inputs [get_ports {axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid axi_arready
                           axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awvalid
                            axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready
                            axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready}]

set_input_delay {*}$core_outside -max $axi_budget $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max $axi_budget $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Beam bus, west edge in and east edge out
set_input_delay {*}$core_outside -max $beam_budget [get_ports beam_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports beam_in_*]
set_output_delay {*}$core_outside -max $beam_budget [get_ports beam_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports beam_out_*]

# Core reset. In the functional modes it asserts asynchronously, into its
# synchronizer and the AXI handshake masks. In shift mode scan_mode bypasses
# the synchronizer, and the tester drives it as an input of clk_core.
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] [get_ports rst_core_n]
  set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
} else {
  # rst_core_n: asynchronous assertion, bounded to one clk_core period
  set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_core_n]
  # rst_core_n: asynchronous, so a hold check has no meaning
  set_false_path -hold -from [get_ports rst_core_n]
}

# ------------------------------------------------------------------------------
# Ports on clk_ring
# ------------------------------------------------------------------------------

set ring_outside [at_mean_arrival clk_ring]
if {$sdc_mode eq "shift"} {
  set ring_budget [expr {0.3 * $ring_period}]
} else {
  set ring_budget 9000
}

# Register ring and power request, south edge
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set ring_outputs [get_ports {ring_out pwr_req}]

set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Ring reset, as the core reset
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$ring_outside -max [expr {0.3 * $ring_period}] [get_ports rst_ring_n]
  set_input_delay {*}$ring_outside -min 0 [get_ports rst_ring_n]
} else {
  # rst_ring_n: asynchronous assertion, bounded to one clk_core period
  set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_ring_n]
  # rst_ring_n: asynchronous, so a hold check has no meaning
  set_false_path -hold -from [get_ports rst_ring_n]
}

# pwr_good comes from the regulator on no clock and enters through the
# synchronizers of both domains. A zero delay on clk_ring gives their first
# stages an arrival to time, and the bound holds the wire to them.
set_input_delay {*}$ring_outside -max 0 [get_ports pwr_good]
set_input_delay {*}$ring_outside -min 0 [get_ports pwr_good]
# pwr_good: asynchronous, bounded to one clk_core period into either synchronizer
set_max_delay -ignore_clock_latency 1000 -from [get_ports pwr_good]
# pwr_good: asynchronous, so a hold check has no meaning
set_false_path -hold -from [get_ports pwr_good]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Every chain stays in one clock domain. Top chain 7 and chain 11 of each tile
# hold the clk_ring registers. The scan ports keep 30% of the period in every
# mode; in the functional modes they carry no data, but the budget keeps their
# paths timed.
set ring_chains [list 7]
for {set tile 0} {$tile < 8} {incr tile} {
  lappend ring_chains [expr {8 + 12 * $tile + 11}]
}

set core_scan_inputs {}
set core_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < 104} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_inputs "scan_in\[$chain\]"
    lappend ring_scan_outputs "scan_out\[$chain\]"
  } else {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}

set core_scan_budget [expr {0.3 * $core_period}]
set ring_scan_budget [expr {0.3 * $ring_period}]

set_input_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]

set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports $ring_scan_inputs]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_scan_inputs]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports $ring_scan_outputs]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_scan_outputs]
