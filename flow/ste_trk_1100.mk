# ==============================================================================
# ste_trk_1100.mk : change 4, the block of the 1.1 GHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Level settings
# ------------------------------------------------------------------------------

# Release 1.3's function from the patched tree on release 1.3's floorplan,
# pins and tile places, with the grade's tiles and constraints
ste_trk_1100_TOP          := ste_trk
ste_trk_1100_FLOW_DIR     := flow/top
ste_trk_1100_RTL           = $(call design_files,designs/ste_trk_1100.json)
ste_trk_1100_PARAMETERS   := $(ste_trk_PARAMETERS)
ste_trk_1100_BLACKBOXES   := $(ste_trk_BLACKBOXES)
ste_trk_1100_KEEP_MODULES := $(ste_trk_KEEP_MODULES)
ste_trk_1100_MACROS       := $(ste_trk_MACROS)
ste_trk_1100_SDC          := constraints/ste_trk_1100.sdc
ste_trk_1100_STAGES       := $(ste_trk_STAGES)
ste_trk_1100_CELLS        := $(ste_trk_CELLS)
ste_trk_1100_VIEWS_STAGE  := 13_final
ste_trk_1100_EQUIVALENCE_STAGE := $(ste_trk_EQUIVALENCE_STAGE)
ste_trk_1100_MODES        := func trk_off shift

# Settings of the grade that the stages from the clock tree on read
GRADE_BLOCK_SETTINGS := flow/top/settings_1100.tcl

GRADE_TILE_VIEWS := $(BUILD)/ste_tile_1100/views
GRADE_TILE_LIBS  := $(foreach corner,slow typical fast,$(GRADE_TILE_VIEWS)/ste_tile_$(corner).lib)
GRADE_TILE_GDS   := $(BUILD)/ste_tile_1100/final.gds
ste_trk_1100_EXTRA_LEFS := $(GRADE_TILE_VIEWS)/ste_tile.lef
ste_trk_1100_EXTRA_LIBS := $(GRADE_TILE_VIEWS)/ste_tile_slow.lib

$(BUILD)/ste_trk_1100/1_synth.v: $(METAL_TREE)/applied $(call grade_stamp,$(ste_trk_1100_EXTRA_LIBS))
$(BUILD)/ste_trk_1100/1_floorplan.odb: $(call grade_stamp,$(ste_trk_1100_EXTRA_LEFS) $(ste_trk_1100_EXTRA_LIBS))
# Pins, pin order and outline are those of the 1.0 GHz block, so the pins
# that the placer would choose come from its final layout
GRADE_PIN_START := $(BUILD)/ste_trk_metal/final.def

$(BUILD)/ste_trk_1100/2_pin_place.odb: private export PIN_START_DEF := $(GRADE_PIN_START)
$(BUILD)/ste_trk_1100/2_pin_place.odb: $(call grade_stamp,$(GRADE_PIN_START))

# The grid stage places the bumps with procedures of their own
$(BUILD)/ste_trk_1100/3_power_grid.odb: $(call grade_stamp,flow/top/bumps.tcl)
$(BUILD)/ste_trk_1100/5_global_place.odb: $(call grade_stamp,tools/layout_hooks.tcl flow/top/spine_repeaters.tcl \
  flow/top/scan_chains.tcl)

# ------------------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------------------

GRADE_BLOCK_INPUTS := flow/top/settings.tcl $(GRADE_BLOCK_SETTINGS) flow/top/corners.tcl flow/top/clock_trunk.tcl flow/top/repair.tcl \
                      flow/top/spine_repeaters.tcl $(ste_trk_1100_SDC) \
                      $(wildcard flow/common/*.tcl) tools/layout_hooks.tcl $(ste_trk_1100_EXTRA_LEFS) $(GRADE_TILE_LIBS)

# $(1) stage, $(2) script, $(3) inputs beyond the scripts, $(4) stage before,
# $(5) start database and $(6) its wires for the spare stage
define grade_block_stage
$(BUILD)/ste_trk_1100/$(1).odb: $(call grade_stamp,$(2) $(GRADE_BLOCK_INPUTS) $(3))
	mkdir -p $(BUILD)/ste_trk_1100/logs $(BUILD)/ste_trk_1100/reports
	LEVEL=ste_trk STAGE=$(1) PREVIOUS=$(4) $(if $(5),START_DB=$(5) START_SPEF=$(6) SIGNOFF_MODE=func) \
	TOP_VARIANT_SETTINGS=$(GRADE_BLOCK_SETTINGS) \
	SDC_FILES="$(ste_trk_1100_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS))" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_1100_EXTRA_LEFS)" \
	TILE_VIEWS=$(GRADE_TILE_VIEWS) \
	RESULTS=$(BUILD)/ste_trk_1100 \
	$$(call layout_stage,$(2),$(BUILD)/ste_trk_1100/logs/$(1).log)

$(1)-ste_trk_1100: $(BUILD)/ste_trk_1100/$(1).odb
.PHONY: $(1)-ste_trk_1100
endef

$(foreach index,1 2 3 4 5,$(eval $(call grade_block_stage,$(word $(index),$(ste_trk_ROUTE_STAGES)),flow/top/$(word $(index),$(ste_trk_ROUTE_STAGES)).tcl,$(BUILD)/ste_trk_1100/$(word $(index),$(top_route_previous)).odb,$(word $(index),$(top_route_previous)))))

route-ste_trk_1100: $(BUILD)/ste_trk_1100/11_final.odb

# The spare stage of change 3 on the routed block, with its rules; it reads
# a copy of the routed block's wires, since the final stage after it writes
# final.spef again
GRADE_BLOCK_ROUTED := $(BUILD)/ste_trk_1100/11_final.spef

$(GRADE_BLOCK_ROUTED): $(call grade_stamp,$(BUILD)/ste_trk_1100/11_final.odb)
	cp $(BUILD)/ste_trk_1100/final.spef $@

$(eval $(call grade_block_stage,12_spares,flow/spare/1_top_spares.tcl,flow/spare/settings.tcl flow/spare/clusters.tcl \
  $(BUILD)/ste_trk_1100/11_final.odb $(GRADE_BLOCK_ROUTED),,$(BUILD)/ste_trk_1100/11_final.odb,$(GRADE_BLOCK_ROUTED)))
$(eval $(call grade_block_stage,13_final,flow/top/11_final.tcl,$(BUILD)/ste_trk_1100/12_spares.odb,12_spares))

spares-ste_trk_1100: $(BUILD)/ste_trk_1100/13_final.odb

.PHONY: route-ste_trk_1100 spares-ste_trk_1100

# ------------------------------------------------------------------------------
# GDS, views and picture
# ------------------------------------------------------------------------------

# Merged with the grade tile's GDS
$(BUILD)/ste_trk_1100/final.gds: $(call grade_stamp,$(BUILD)/ste_trk_1100/13_final.odb $(GRADE_TILE_GDS) flow/common/merge_gds.py)
	klayout -zz -r flow/common/merge_gds.py \
	  -rd def=$(BUILD)/ste_trk_1100/final.def -rd gds=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(ste_trk_MACROS)) $(abspath $(ste_trk_1100_EXTRA_LEFS))" \
	  -rd cell_gds="$(CELL_GDS) $(abspath $(GRADE_TILE_GDS))" -rd black_boxes="$(ste_trk_MACROS)" \
	  > $(BUILD)/ste_trk_1100/logs/gds.log 2>&1 || (tail -20 $(BUILD)/ste_trk_1100/logs/gds.log; exit 1)
	tail -1 $(BUILD)/ste_trk_1100/logs/gds.log

gds-ste_trk_1100: $(BUILD)/ste_trk_1100/final.gds

# Timing views, one corner a session, each with the grade tile's view of
# that corner; they override the level's rule, which reads the slow tile view
define grade_block_view
$(BUILD)/ste_trk_1100/views/ste_trk_$(1).lib: $(call grade_stamp,$(BUILD)/ste_trk_1100/13_final.odb flow/common/write_views.tcl $(GRADE_TILE_VIEWS)/ste_tile_$(1).lib)
	mkdir -p $(BUILD)/ste_trk_1100/logs $(BUILD)/ste_trk_1100/views
	LEVEL=ste_trk STAGE=views PREVIOUS=13_final VIEW=$(1) SDC_FOR_VIEWS=1 \
	CORNER_CELL_LIBS="$($(2)_CELL_LIBS)" \
	SDC_FILES="$(ste_trk_1100_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS)) $(GRADE_TILE_VIEWS)/ste_tile_$(1).lib" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_1100_EXTRA_LEFS)" \
	RESULTS=$(BUILD)/ste_trk_1100 \
	$$(call layout_stage,flow/common/write_views.tcl,$(BUILD)/ste_trk_1100/logs/views_$(1).log)
endef
$(foreach corner,slow typical fast,$(eval $(call grade_block_view,$(corner),$(shell echo $(corner) | tr a-z A-Z))))

doc/pictures/ste_trk_1100.png: $(call grade_stamp,$(BUILD)/ste_trk_1100/13_final.odb flow/spare/picture.tcl)
	PICTURE_DEF=$(BUILD)/ste_trk_1100/final.def PICTURE_PNG=$@ PICTURE_RING=2.5 PICTURE_WIDTH=960 \
	  MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_1100_EXTRA_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/spare/picture.tcl > $(BUILD)/ste_trk_1100/logs/picture.log 2>&1

.PHONY: gds-ste_trk_1100
