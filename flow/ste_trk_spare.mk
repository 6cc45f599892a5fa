# ==============================================================================
# ste_trk_spare.mk : change 3 at the block, spare cells and spare tiles
# ==============================================================================

spare_block_stamp = $(foreach file,$(1),$(BUILD)/stamps/$(file).sum)

# ------------------------------------------------------------------------------
# Level settings
# ------------------------------------------------------------------------------

# The function is release 1.2's, so the low-power block's synthesis stays
# the reference
ste_trk_spare_TOP          := ste_trk
ste_trk_spare_RTL           = $(call design_files,designs/ste_trk_spare.json)
ste_trk_spare_PARAMETERS   := $(ste_trk_PARAMETERS)
ste_trk_spare_BLACKBOXES   := $(ste_trk_BLACKBOXES)
ste_trk_spare_KEEP_MODULES := $(ste_trk_KEEP_MODULES)
ste_trk_spare_MACROS       := $(ste_trk_MACROS)
ste_trk_spare_SDC          := $(ste_trk_SDC)
ste_trk_spare_CELLS        := $(ste_trk_CELLS)
ste_trk_spare_VIEWS_STAGE  := 2_final

# The spare tile's views (SPARE_TILE_VIEWS) stand in for the low-power tile's
SPARE_TILE_LIBS  := $(foreach corner,slow typical fast,$(SPARE_TILE_VIEWS)/ste_tile_$(corner).lib)
SPARE_TILE_GDS   := $(BUILD)/ste_tile_spare/final.gds
ste_trk_spare_EXTRA_LEFS := $(SPARE_TILE_VIEWS)/ste_tile.lef
ste_trk_spare_EXTRA_LIBS := $(SPARE_TILE_VIEWS)/ste_tile_slow.lib

# ------------------------------------------------------------------------------
# Spare clusters in the routed block
# ------------------------------------------------------------------------------

# The low-power block's final database is the start. The spare tile must
# have the low-power tile's abstract byte for byte, so that every wire to it
# still lands.
SPARE_BLOCK_START  := $(BUILD)/ste_trk_lp/2_final.odb
SPARE_BLOCK_SPEF   := $(BUILD)/ste_trk_lp/final.spef
SPARE_BLOCK_INPUTS := flow/top/settings.tcl flow/top/corners.tcl flow/top/clock_trunk.tcl \
                      flow/spare/settings.tcl flow/spare/clusters.tcl \
                      $(ste_trk_SDC) $(wildcard flow/common/*.tcl) tools/layout_hooks.tcl \
                      $(ste_trk_spare_EXTRA_LEFS) $(SPARE_TILE_LIBS)

# $(1) stage, $(2) script, $(3) inputs beyond the scripts, $(4) stage before;
# timed in the functional mode, as the block's final stage is
define spare_block_stage
$(BUILD)/ste_trk_spare/$(1).odb: $(call spare_block_stamp,$(2) $(SPARE_BLOCK_INPUTS) $(3))
	mkdir -p $(BUILD)/ste_trk_spare/logs $(BUILD)/ste_trk_spare/reports
	cmp $(BUILD)/ste_tile_lp/views/ste_tile.lef $(SPARE_TILE_VIEWS)/ste_tile.lef
	LEVEL=ste_trk STAGE=$(1) PREVIOUS=$(4) START_DB=$(SPARE_BLOCK_START) START_SPEF=$(SPARE_BLOCK_SPEF) \
	SIGNOFF_MODE=func \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS))" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_spare_EXTRA_LEFS)" \
	TILE_VIEWS=$(SPARE_TILE_VIEWS) \
	RESULTS=$(BUILD)/ste_trk_spare \
	$$(call layout_stage,$(2),$(BUILD)/ste_trk_spare/logs/$(1).log)
endef

$(eval $(call spare_block_stage,1_spares,flow/spare/1_top_spares.tcl,$(SPARE_BLOCK_START) $(SPARE_BLOCK_SPEF),))
$(eval $(call spare_block_stage,2_final,flow/top/11_final.tcl,$(BUILD)/ste_trk_spare/1_spares.odb,1_spares))

spares-ste_trk_spare: $(BUILD)/ste_trk_spare/2_final.odb

.PHONY: spares-ste_trk_spare

# ------------------------------------------------------------------------------
# GDS, views and picture
# ------------------------------------------------------------------------------

# Merged with the spare tile's GDS
$(BUILD)/ste_trk_spare/final.gds: $(call spare_block_stamp,$(BUILD)/ste_trk_spare/2_final.odb $(SPARE_TILE_GDS) flow/common/merge_gds.py)
	klayout -zz -r flow/common/merge_gds.py \
	  -rd def=$(BUILD)/ste_trk_spare/final.def -rd gds=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(ste_trk_MACROS)) $(abspath $(ste_trk_spare_EXTRA_LEFS))" \
	  -rd cell_gds="$(CELL_GDS) $(abspath $(SPARE_TILE_GDS))" -rd black_boxes="$(ste_trk_MACROS)" \
	  > $(BUILD)/ste_trk_spare/logs/gds.log 2>&1 || (tail -20 $(BUILD)/ste_trk_spare/logs/gds.log; exit 1)
	tail -1 $(BUILD)/ste_trk_spare/logs/gds.log

gds-ste_trk_spare: $(BUILD)/ste_trk_spare/final.gds

# Views carry the top module's name, ste_trk, as the block that they stand for
SPARE_BLOCK_VIEWS := $(BUILD)/ste_trk_spare/views

define spare_block_view
$(SPARE_BLOCK_VIEWS)/ste_trk_$(1).lib: $(call spare_block_stamp,$(BUILD)/ste_trk_spare/2_final.odb flow/common/write_views.tcl $(SPARE_TILE_VIEWS)/ste_tile_$(1).lib)
	mkdir -p $(BUILD)/ste_trk_spare/logs $(SPARE_BLOCK_VIEWS)
	LEVEL=ste_trk STAGE=views PREVIOUS=2_final VIEW=$(1) SDC_FOR_VIEWS=1 \
	CORNER_CELL_LIBS="$($(2)_CELL_LIBS)" \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS)) $(SPARE_TILE_VIEWS)/ste_tile_$(1).lib" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_spare_EXTRA_LEFS)" \
	RESULTS=$(BUILD)/ste_trk_spare \
	$$(call layout_stage,flow/common/write_views.tcl,$(BUILD)/ste_trk_spare/logs/views_$(1).log)
endef
$(foreach corner,slow typical fast,$(eval $(call spare_block_view,$(corner),$(shell echo $(corner) | tr a-z A-Z))))

$(SPARE_BLOCK_VIEWS)/ste_trk.lef: $(call spare_block_stamp,$(BUILD)/ste_trk_spare/2_final.odb flow/common/write_views.tcl)
	mkdir -p $(BUILD)/ste_trk_spare/logs $(SPARE_BLOCK_VIEWS)
	LEVEL=ste_trk STAGE=views PREVIOUS=2_final VIEW=abstract SDC_FOR_VIEWS=1 \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS)) $(ste_trk_spare_EXTRA_LIBS)" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_spare_EXTRA_LEFS)" \
	RESULTS=$(BUILD)/ste_trk_spare \
	$(call layout_stage,flow/common/write_views.tcl,$(BUILD)/ste_trk_spare/logs/views_abstract.log)

views-ste_trk_spare: $(SPARE_BLOCK_VIEWS)/ste_trk.lef $(foreach corner,slow typical fast,$(SPARE_BLOCK_VIEWS)/ste_trk_$(corner).lib)

doc/pictures/ste_trk_spare.png: $(call spare_block_stamp,$(BUILD)/ste_trk_spare/2_final.odb flow/spare/picture.tcl)
	PICTURE_DEF=$(BUILD)/ste_trk_spare/final.def PICTURE_PNG=$@ PICTURE_RING=2.5 PICTURE_WIDTH=960 \
	  MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_spare_EXTRA_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/spare/picture.tcl > $(BUILD)/ste_trk_spare/logs/picture.log 2>&1

picture-ste_trk_spare: doc/pictures/ste_trk_spare.png

.PHONY: gds-ste_trk_spare views-ste_trk_spare picture-ste_trk_spare
