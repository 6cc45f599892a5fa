# ==============================================================================
# settings.tcl : tile layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Cells, taps and macros over the core
set core_utilization   0.53
set placement_growth   1.02
set core_margin        1.08
# Die sides snap to this step, a common multiple of rows, sites and M4 and M5
# tracks; a side above 0 fixes the outline instead
set die_step           2.16
set fixed_die_side     0
# Outline frozen with the RTL; the floorplan stops if the derived die differs
set frozen_die         {159.84 159.84}

set routing_layer_min  M2
set routing_layer_max  M6
set pin_layer          M5
set pin_layers         {M5}
# Edge of each port, first matching pattern
set pin_edges          {* south}
# Least pitch; pins spread over the core width where it allows
set pin_pitch          0.192
set pin_length         0.288

# Hard keep-out around every macro (no rows), and a strip along its pins that
# global placement leaves free for about five hold buffers a macro input
set macro_halo         2.16
set bank_pin_strip     3.24
set kernel_pin_strip   5.4
# Reach of the kernel SRAMs' strips below the macros' lower edge
set kernel_strip_below 0

# SRAMs turned so that their pins face the tile's centre
set centre_facing_masters fakeram*

# Bank columns and the pair on the far edge
set bank_gap           4.32
set far_pair_channel   17.28
set kernel_channel     28.08
set kernel_gap         8.64

# Signal pins on the spine-facing (south) edge, west to east
set pin_groups {
  {clk_ring rst_ring_n ring_in ring_shift ring_capture ring_update ring_out scan_in[11] scan_out[11]}
  {cfg_cur_base* cfg_prev_base* cfg_size_r* cfg_size_a* cfg_size_e*}
  {node_valid node_ready node_seed*}
  {res_valid res_ready res_entry*}
  {rdreq_valid rdreq_ready rdreq_addr* rdreq_len* rdreq_kernel rdreq_last}
  {clk_core rst_core_n scan_en scan_mode}
  {rd_valid rd_kernel rd_err rd_data*}
}

set tap_distance       25.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The top's M7 straps land on the tile's M6 supply pins
set supply_pin_layer   M6
set rail_width         0.018
set rail_pitch         0.54
set m5_strap_width     0.12
set m5_strap_spacing   0.072
set m5_strap_pitch     5.4
set m5_strap_offset    0.3
set m6_strap_width     0.288
set m6_strap_spacing   0.096
set m6_strap_pitch     5.4
set m6_strap_offset    0.513

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains        12
set scan_chain_limit   800
# Synchronizer stages stay plain flip-flops
set scan_skip_pattern  *sync_stage*
# The last chain holds the clk_ring registers, the others clk_core's
set scan_chain_clocks  {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_ring}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density      0.62
set max_fanout         24
# Setup repair at placement aims this far past the clock, in ps
set setup_margin       20

# ------------------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------------------

# Stages from the clock tree on time both corners of the specification
set timing_corners     {slow fast}
set clock_ports        {clk_core clk_ring}
# The tree is routed on M5 and its estimates take M5's values, not the
# platform's clock wire figure, which is nearly three times M5's resistance
set clock_wire_layer   M5
# Limits on the tree, in ps: skew over all registers, which also keeps the
# port registers near the mean arrival, and slew at the register pins
set clock_max_skew     30
set clock_max_slew     50
set clock_root_buffer  BUFx4_ASAP7_75t_L
# SRAM clock pins stay within this many ps of the registers' mean arrival
set macro_clock_pin    clk
set macro_clock_limit  40
# Lead of the SRAM clocks over the registers at the fast corner, in ps, and
# how far from its clock gate the tree net that gives it may reach, in um;
# 0 keeps the SRAMs on the registers' leaves
set macro_clock_advance 0
set macro_clock_reach  30
# Port buffers; scan_en and scan_mode are held by case analysis in each mode
set port_buffer        BUFx2_ASAP7_75t_R
set held_ports         {scan_en scan_mode}
# Hold repair aims this far past the hold checks, in ps: hold inside a block
# reads 4 to 6 ps worse in flat timing of the level above than alone
set hold_margin        6

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to the detailed
# router, judged by the congestion at global route. The kernel SRAMs put a
# pin on every M4 track of their edge, and at 0.2 on every layer the gcells
# beside those edges overflowed on the horizontal layers by one track each.
# With those at 0.1, one or two vertical gcell edges stayed a track over at
# the lower pin corner of a kernel SRAM, where the read data of 256 pins
# turns south, so the vertical layers keep 0.1 too. The tile uses a fifth
# of its tracks, and nowhere else comes near its capacity.
set layer_adjustments  {M2 0.1 M3 0.1 M4 0.1 M5 0.1 M6 0.1}
# Most rounds of rip-up and reroute; naming them turns off the early end,
# which once stopped a route that still converged one track over
set congestion_rounds  50
# Detailed routing stops after this many passes, converged or not
set route_passes       64
# Most repair rounds on the routed tile
set eco_rounds         2
# Limits of the held ports' buffer trees checked and repaired on the routed
# tile with those ports switching
set held_port_repair   0

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# The final report times every corner of the specification
set report_corners     {slow typical fast}
# Fillers of every threshold flavour, since each row gap takes the implant
# of the cells beside it. The kit's decap cells are fillers too, and their
# widths of up to 11 sites keep the count of fill instances down.
set filler_cells       {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                        DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_*
                        FILLERxp5_ASAP7_75t_*}
# Clock slew at the registers, in ps, of the specification's typical corner
set clock_slew_limit   60

# ------------------------------------------------------------------------------
# Variant
# ------------------------------------------------------------------------------

# A variant of the tile (the low-power tile of change 2) changes some of the
# values above in a file of its own, which make names
if {[info exists ::env(TILE_VARIANT_SETTINGS)] && $::env(TILE_VARIANT_SETTINGS) ne ""} {
  source $::env(TILE_VARIANT_SETTINGS)
}
