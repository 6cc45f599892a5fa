# ==============================================================================
# ste_tile.mk : tile level settings for make
# ==============================================================================

ste_tile_FLOW_DIR   := flow/tile
ste_tile_RTL        := $(call design_files,designs/ste_tile.json)
# LANES stays at its default of 64, as sign-off instantiates the tile
ste_tile_PARAMETERS :=
ste_tile_BLACKBOXES :=
ste_tile_MACROS     := fakeram_256x64 fakeram7_64x256
ste_tile_SDC        := constraints/ste_tile.sdc
ste_tile_STAGES     := 1_floorplan 2_power_grid 3_scan_swap 4_global_place 5_detail_place
ste_tile_CELLS      := 26000

# Database that the views for the top are written from
ste_tile_VIEWS_STAGE := 5_detail_place

# Netlist that the equivalence check proves: the last before detailed placement
ste_tile_EQUIVALENCE_STAGE := 4_global_place
