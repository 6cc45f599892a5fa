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

# Database that the views for the top are written from: the routed one
ste_tile_VIEWS_STAGE := 10_final

# Netlist that the equivalence check proves: the last before detailed placement
ste_tile_EQUIVALENCE_STAGE := 4_global_place

# ------------------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------------------

# These stages follow the placed tile but stay out of the stage list, whose
# last stage the checks of the placed level read (check-ste_tile, picture,
# early sign-off), where fill would count as cells. They time the slow and
# the fast corner together; the final stage also the typical one.
ste_tile_ROUTE_STAGES := 6_clock_tree 7_global_route 8_detail_route 9_eco 10_final

export FAST_CELL_LIBS TYPICAL_CELL_LIBS

# Content stamps as the Makefile's stamp helper names them; that helper is
# defined after this file is read, too late for the prerequisites below
tile_stamp = $(foreach file,$(1),$(BUILD)/stamps/$(file).sum)

# Stage $(1) of tile level $(3) after stage $(2)
define tile_route_stage
$(BUILD)/$(3)/$(1).odb: $(call tile_stamp,flow/tile/$(1).tcl flow/tile/settings.tcl $($(3)_VARIANT_SETTINGS) $($(3)_SDC) \
    $(BUILD)/$(3)/$(2).odb $(wildcard flow/common/*.tcl) tools/layout_hooks.tcl)
	mkdir -p $(BUILD)/$(3)/logs $(BUILD)/$(3)/reports
	LEVEL=$(call level_top,$(3)) STAGE=$(1) PREVIOUS=$(2) TILE_VARIANT_SETTINGS=$($(3)_VARIANT_SETTINGS) \
	SDC_FILES="$($(3)_SDC)" \
	MACRO_LIBS="$(call macro_libs,$($(3)_MACROS))" \
	MACRO_LEFS="$(call macro_lefs,$($(3)_MACROS))" \
	RESULTS=$(BUILD)/$(3) \
	$$(call layout_stage,flow/tile/$(1).tcl,$(BUILD)/$(3)/logs/$(1).log)

$(1)-$(3): $(BUILD)/$(3)/$(1).odb
.PHONY: $(1)-$(3)
endef

tile_route_previous := $(lastword $(ste_tile_STAGES)) $(ste_tile_ROUTE_STAGES)
$(foreach index,1 2 3 4 5,$(eval $(call tile_route_stage,$(word $(index),$(ste_tile_ROUTE_STAGES)),$(word $(index),$(tile_route_previous)),ste_tile)))

route-ste_tile: $(BUILD)/ste_tile/10_final.odb

# ------------------------------------------------------------------------------
# GDS and picture of the routed tile
# ------------------------------------------------------------------------------

# The final stage writes final.def beside its database. The kit ships no
# layout of its SRAMs, so they stay black boxes with their LEF pins.
$(BUILD)/ste_tile/final.gds: $(call tile_stamp,$(BUILD)/ste_tile/10_final.odb flow/common/merge_gds.py)
	klayout -zz -r flow/common/merge_gds.py \
	  -rd def=$(BUILD)/ste_tile/final.def -rd gds=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(ste_tile_MACROS))" \
	  -rd cell_gds="$(CELL_GDS)" -rd black_boxes="$(ste_tile_MACROS)" \
	  > $(BUILD)/ste_tile/logs/gds.log 2>&1 || (tail -20 $(BUILD)/ste_tile/logs/gds.log; exit 1)
	tail -1 $(BUILD)/ste_tile/logs/gds.log

gds-ste_tile: $(BUILD)/ste_tile/final.gds

# Small picture of the routed tile for the documents
doc/pictures/ste_tile.png: $(call tile_stamp,$(BUILD)/ste_tile/10_final.odb flow/common/routed_picture.tcl)
	PICTURE_DEF=$(BUILD)/ste_tile/final.def PICTURE_PNG=$@ \
	  MACRO_LEFS="$(call macro_lefs,$(ste_tile_MACROS))" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/routed_picture.tcl > $(BUILD)/ste_tile/logs/picture.log 2>&1

.PHONY: route-ste_tile gds-ste_tile
