# ============================================================================
# ste_tile.upf : supplies of the tracking tile
# ============================================================================

upf_version 2.1

# ----------------------------------------------------------------------------
# Domain and supplies
# ----------------------------------------------------------------------------

# The tile is one domain. Its VDD pin is joined to the switched rail VDD_TRK
# in the block, whose power intent holds the clamps of the tile's outputs.
create_power_domain PD_TILE -include_scope

create_supply_port VDD
create_supply_port VSS

create_supply_net VDD
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS

create_supply_set SS_TILE -function {power VDD} -function {ground VSS}
associate_supply_set SS_TILE -handle PD_TILE.primary

# ----------------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------------

add_port_state VDD -state {on 0.7} -state {off off}
add_port_state VSS -state {ground 0.0}

create_pst ste_tile_states -supplies {VDD VSS}
add_pst_state tile_on  -pst ste_tile_states -state {on ground}
add_pst_state tile_off -pst ste_tile_states -state {off ground}
