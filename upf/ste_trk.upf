# ============================================================================
# ste_trk.upf : power domains, supplies and tile isolation
# ============================================================================

upf_version 2.1

set tiles {0 1 2 3 4 5 6 7}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

create_power_domain PD_TOP -include_scope

set tile_instances {}
foreach tile $tiles {
  lappend tile_instances u_tile$tile
}
create_power_domain PD_TILE -elements $tile_instances

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

create_supply_port VDD
create_supply_port VDD_TRK
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_TRK
create_supply_net VSS

connect_supply_net VDD     -ports VDD
connect_supply_net VDD_TRK -ports VDD_TRK
connect_supply_net VSS     -ports VSS

create_supply_set SS_TOP  -function {power VDD}     -function {ground VSS}
create_supply_set SS_TILE -function {power VDD_TRK} -function {ground VSS}

associate_supply_set SS_TOP  -handle PD_TOP.primary
associate_supply_set SS_TILE -handle PD_TILE.primary

# ----------------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------------

# Both rails are 0.7 V, so no level shifter is needed
add_port_state VDD     -state {on 0.7}
add_port_state VDD_TRK -state {on 0.7} -state {off off}
add_port_state VSS     -state {ground 0.0}

create_pst ste_trk_states -supplies {VDD VDD_TRK VSS}
add_pst_state tracking_on  -pst ste_trk_states -state {on on ground}
add_pst_state tracking_off -pst ste_trk_states -state {on off ground}

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------

# The clamps are written in the RTL: instance u_clampN of module tile_clamp
# holds one AND gate for every output bit of tile N, kept through synthesis
# and fixed in layout as the cell mapped below. Its two enable ports are
# high to clamp. isolate_core comes from the clk_core clamp register and
# covers the clk_core outputs and scan chains 0 to 10, isolate_ring comes
# from the clk_ring clamp register and covers ring_out and scan chain 11.
# The core reset also engages the clk_core clamps of the outputs that top
# logic reads from its asynchronous assertion, ahead of the clamp register's
# synchronous reset. scan_mode opens both inside the clamp module.
foreach tile $tiles {
  set ring_outputs [list u_tile$tile/ring_out u_tile$tile/scan_out\[11\]]

  set_isolation iso_core$tile -domain PD_TILE \
    -elements [list u_tile$tile] \
    -exclude_elements $ring_outputs \
    -applies_to outputs \
    -isolation_signal u_clamp$tile/isolate_core \
    -isolation_sense high \
    -isolation_supply SS_TOP \
    -clamp_value 0 \
    -location parent

  set_isolation iso_ring$tile -domain PD_TILE \
    -elements $ring_outputs \
    -applies_to outputs \
    -isolation_signal u_clamp$tile/isolate_ring \
    -isolation_sense high \
    -isolation_supply SS_TOP \
    -clamp_value 0 \
    -location parent

  use_interface_cell clamp_core$tile -domain PD_TILE \
    -strategy iso_core$tile \
    -lib_cells {AND2x2_ASAP7_75t_R} \
    -force_function

  use_interface_cell clamp_ring$tile -domain PD_TILE \
    -strategy iso_ring$tile \
    -lib_cells {AND2x2_ASAP7_75t_R} \
    -force_function
}
