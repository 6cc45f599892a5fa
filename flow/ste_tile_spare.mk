# ==============================================================================
# ste_tile_spare.mk : change 3, the low-power tile with spare cells
# ==============================================================================

spare_stamp = $(foreach file,$(1),$(BUILD)/stamps/$(file).sum)

# ------------------------------------------------------------------------------
# Level settings
# ------------------------------------------------------------------------------

# The function is the low-power tile's, so synthesis and RTL stay its own
ste_tile_spare_TOP              := ste_tile
ste_tile_spare_VARIANT_SETTINGS := flow/tile/settings_lp.tcl
ste_tile_spare_RTL               = $(call design_files,designs/ste_tile_spare.json)
ste_tile_spare_MACROS           := $(ste_tile_MACROS)
ste_tile_spare_SDC              := $(ste_tile_SDC)
ste_tile_spare_VIEWS_STAGE      := 2_final

# ------------------------------------------------------------------------------
# Spare clusters in the routed low-power tile
# ------------------------------------------------------------------------------

# The low-power tile's final database is the start; its final stage then
# fills, checks and writes this level's layout as it does the tile's
SPARE_TILE_START  := $(BUILD)/ste_tile_lp/10_final.odb
SPARE_TILE_SPEF   := $(BUILD)/ste_tile_lp/final.spef
SPARE_TILE_INPUTS := flow/tile/settings.tcl flow/tile/settings_lp.tcl flow/spare/settings.tcl flow/spare/clusters.tcl \
                     $(ste_tile_SDC) $(wildcard flow/common/*.tcl) tools/layout_hooks.tcl

# $(1) stage, $(2) script, $(3) inputs beyond the scripts, $(4) stage before
define spare_tile_stage
$(BUILD)/ste_tile_spare/$(1).odb: $(call spare_stamp,$(2) $(SPARE_TILE_INPUTS) $(3))
	mkdir -p $(BUILD)/ste_tile_spare/logs $(BUILD)/ste_tile_spare/reports
	LEVEL=ste_tile STAGE=$(1) PREVIOUS=$(4) START_DB=$(SPARE_TILE_START) START_SPEF=$(SPARE_TILE_SPEF) \
	TILE_VARIANT_SETTINGS=$(ste_tile_spare_VARIANT_SETTINGS) \
	SDC_FILES="$(ste_tile_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_tile_MACROS))" \
	MACRO_LEFS="$(call macro_lefs,$(ste_tile_MACROS))" \
	RESULTS=$(BUILD)/ste_tile_spare \
	$$(call layout_stage,$(2),$(BUILD)/ste_tile_spare/logs/$(1).log)
endef

$(eval $(call spare_tile_stage,1_spares,flow/spare/1_tile_spares.tcl,$(SPARE_TILE_START) $(SPARE_TILE_SPEF),))
$(eval $(call spare_tile_stage,2_final,flow/tile/10_final.tcl,$(BUILD)/ste_tile_spare/1_spares.odb,1_spares))

spares-ste_tile_spare: $(BUILD)/ste_tile_spare/2_final.odb

.PHONY: spares-ste_tile_spare

# ------------------------------------------------------------------------------
# GDS, views and picture
# ------------------------------------------------------------------------------

$(BUILD)/ste_tile_spare/final.gds: $(call spare_stamp,$(BUILD)/ste_tile_spare/2_final.odb flow/common/merge_gds.py)
	klayout -zz -r flow/common/merge_gds.py \
	  -rd def=$(BUILD)/ste_tile_spare/final.def -rd gds=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(ste_tile_MACROS))" \
	  -rd cell_gds="$(CELL_GDS)" -rd black_boxes="$(ste_tile_MACROS)" \
	  > $(BUILD)/ste_tile_spare/logs/gds.log 2>&1 || (tail -20 $(BUILD)/ste_tile_spare/logs/gds.log; exit 1)
	tail -1 $(BUILD)/ste_tile_spare/logs/gds.log

gds-ste_tile_spare: $(BUILD)/ste_tile_spare/final.gds

# The block's wires land on the tile's pins and obstructions, so the abstract
# must be the low-power tile's byte for byte
SPARE_TILE_VIEWS := $(BUILD)/ste_tile_spare/views

$(SPARE_TILE_VIEWS)/ste_tile.lef: $(call spare_stamp,$(BUILD)/ste_tile_spare/2_final.odb flow/common/write_views.tcl) \
    $(BUILD)/ste_tile_lp/views/ste_tile.lef
	$(call write_view,ste_tile_spare,abstract,)
	cmp $(BUILD)/ste_tile_lp/views/ste_tile.lef $@

$(SPARE_TILE_VIEWS)/ste_tile_%.lib: $(call spare_stamp,$(BUILD)/ste_tile_spare/2_final.odb flow/common/write_views.tcl)
	$(call write_view,ste_tile_spare,$*,$($(call upper,$*)_CELL_LIBS))

views-ste_tile_spare: $(SPARE_TILE_VIEWS)/ste_tile.lef $(foreach corner,slow typical fast,$(SPARE_TILE_VIEWS)/ste_tile_$(corner).lib)

doc/pictures/ste_tile_spare.png: $(call spare_stamp,$(BUILD)/ste_tile_spare/2_final.odb flow/spare/picture.tcl)
	PICTURE_DEF=$(BUILD)/ste_tile_spare/final.def PICTURE_PNG=$@ PICTURE_RING=1.0 PICTURE_WIDTH=480 \
	  MACRO_LEFS="$(call macro_lefs,$(ste_tile_MACROS))" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/spare/picture.tcl > $(BUILD)/ste_tile_spare/logs/picture.log 2>&1

picture-ste_tile_spare: doc/pictures/ste_tile_spare.png

.PHONY: gds-ste_tile_spare views-ste_tile_spare picture-ste_tile_spare
