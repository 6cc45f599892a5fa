# ==============================================================================
# ste_trk_w256.mk : change 5, the derivative block on the 64x256 SRAM
# ==============================================================================

# ------------------------------------------------------------------------------
# Level settings
# ------------------------------------------------------------------------------

# Release 1.3's function with eight fakeram7_64x256 position tables, on an
# outline of its own around the derivative's tiles
ste_trk_w256_TOP          := ste_trk
ste_trk_w256_FLOW_DIR     := flow/top
ste_trk_w256_RTL           = $(call design_files,designs/ste_trk_w256.json)
ste_trk_w256_PARAMETERS   := $(ste_trk_PARAMETERS)
ste_trk_w256_BLACKBOXES   := $(ste_trk_BLACKBOXES)
ste_trk_w256_KEEP_MODULES := $(ste_trk_KEEP_MODULES) table_entry_select
ste_trk_w256_MACROS       := fakeram7_64x256
ste_trk_w256_SDC          := constraints/ste_trk_w256.sdc
ste_trk_w256_STAGES       := $(ste_trk_STAGES)
ste_trk_w256_CELLS        := $(ste_trk_CELLS)
ste_trk_w256_VIEWS_STAGE  := 13_final
ste_trk_w256_EQUIVALENCE_STAGE := $(ste_trk_EQUIVALENCE_STAGE)
ste_trk_w256_MODES        := func trk_off shift

# Settings of the derivative, which every stage reads
W256_BLOCK_SETTINGS := flow/top/settings_w256.tcl
ste_trk_w256_VARIANT_SETTINGS := $(W256_BLOCK_SETTINGS)
$(foreach stage,$(ste_trk_STAGES),$(BUILD)/ste_trk_w256/$(stage).odb): private export TOP_VARIANT_SETTINGS := $(W256_BLOCK_SETTINGS)

W256_TILE_VIEWS := $(BUILD)/ste_tile_w256/views
W256_TILE_LIBS  := $(foreach corner,slow typical fast,$(W256_TILE_VIEWS)/ste_tile_$(corner).lib)
W256_TILE_GDS   := $(BUILD)/ste_tile_w256/final.gds
ste_trk_w256_EXTRA_LEFS := $(W256_TILE_VIEWS)/ste_tile.lef
ste_trk_w256_EXTRA_LIBS := $(W256_TILE_VIEWS)/ste_tile_slow.lib

$(BUILD)/ste_trk_w256/1_synth.v: $(W256_TREE)/applied $(call w256_stamp,$(ste_trk_w256_EXTRA_LIBS))
$(BUILD)/ste_trk_w256/1_floorplan.odb: $(call w256_stamp,$(ste_trk_w256_EXTRA_LEFS) $(ste_trk_w256_EXTRA_LIBS))
# The grid stage places the bumps with procedures of their own
$(BUILD)/ste_trk_w256/3_power_grid.odb: $(call w256_stamp,flow/top/bumps.tcl)
$(BUILD)/ste_trk_w256/5_global_place.odb: $(call w256_stamp,tools/layout_hooks.tcl flow/top/spine_repeaters.tcl \
  flow/top/scan_chains.tcl)

# Bump feed points of the derivative's grid, which its sign-off reads
flow/top/power_sources_w256.toml: $(BUILD)/ste_trk_w256/3_power_grid.odb
	cp $(BUILD)/ste_trk_w256/power_sources.toml $@

# ------------------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------------------

W256_BLOCK_INPUTS := flow/spare/settings_w256.tcl flow/top/settings.tcl $(W256_BLOCK_SETTINGS) flow/top/corners.tcl flow/top/clock_trunk.tcl flow/top/repair.tcl \
                      flow/top/spine_repeaters.tcl $(ste_trk_w256_SDC) \
                      $(wildcard flow/common/*.tcl) tools/layout_hooks.tcl $(ste_trk_w256_EXTRA_LEFS) $(W256_TILE_LIBS)

# $(1) stage, $(2) script, $(3) inputs beyond the scripts, $(4) stage before,
# $(5) start database and $(6) its wires for the spare stage
define w256_block_stage
$(BUILD)/ste_trk_w256/$(1).odb: $(call w256_stamp,$(2) $(W256_BLOCK_INPUTS) $(3))
	mkdir -p $(BUILD)/ste_trk_w256/logs $(BUILD)/ste_trk_w256/reports
	LEVEL=ste_trk STAGE=$(1) PREVIOUS=$(4) $(if $(5),START_DB=$(5) START_SPEF=$(6) SIGNOFF_MODE=func) \
	TOP_VARIANT_SETTINGS=$(W256_BLOCK_SETTINGS) SPARE_VARIANT_SETTINGS=flow/spare/settings_w256.tcl \
	SDC_FILES="$(ste_trk_w256_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_w256_MACROS))" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_w256_MACROS)) $(ste_trk_w256_EXTRA_LEFS)" \
	TILE_VIEWS=$(W256_TILE_VIEWS) \
	RESULTS=$(BUILD)/ste_trk_w256 \
	$$(call layout_stage,$(2),$(BUILD)/ste_trk_w256/logs/$(1).log)

$(1)-ste_trk_w256: $(BUILD)/ste_trk_w256/$(1).odb
.PHONY: $(1)-ste_trk_w256
endef

$(foreach index,1 2 3 4 5,$(eval $(call w256_block_stage,$(word $(index),$(ste_trk_ROUTE_STAGES)),flow/top/$(word $(index),$(ste_trk_ROUTE_STAGES)).tcl,$(BUILD)/ste_trk_w256/$(word $(index),$(top_route_previous)).odb,$(word $(index),$(top_route_previous)))))

route-ste_trk_w256: $(BUILD)/ste_trk_w256/11_final.odb

# The spare stage of change 3 on the routed block, with its rules; it reads
# a copy of the routed block's wires, since the final stage after it writes
# final.spef again
W256_BLOCK_ROUTED := $(BUILD)/ste_trk_w256/11_final.spef

$(W256_BLOCK_ROUTED): $(call w256_stamp,$(BUILD)/ste_trk_w256/11_final.odb)
	cp $(BUILD)/ste_trk_w256/final.spef $@

$(eval $(call w256_block_stage,12_spares,flow/spare/1_top_spares.tcl,flow/spare/settings.tcl flow/spare/clusters.tcl \
  $(BUILD)/ste_trk_w256/11_final.odb $(W256_BLOCK_ROUTED),,$(BUILD)/ste_trk_w256/11_final.odb,$(W256_BLOCK_ROUTED)))
$(eval $(call w256_block_stage,13_final,flow/top/11_final.tcl,$(BUILD)/ste_trk_w256/12_spares.odb,12_spares))

spares-ste_trk_w256: $(BUILD)/ste_trk_w256/13_final.odb

.PHONY: route-ste_trk_w256 spares-ste_trk_w256

# ------------------------------------------------------------------------------
# GDS, views and picture
# ------------------------------------------------------------------------------

# Merged with the derivative tile's GDS
$(BUILD)/ste_trk_w256/final.gds: $(call w256_stamp,$(BUILD)/ste_trk_w256/13_final.odb $(W256_TILE_GDS) flow/common/merge_gds.py)
	klayout -zz -r flow/common/merge_gds.py \
	  -rd def=$(BUILD)/ste_trk_w256/final.def -rd gds=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(ste_trk_w256_MACROS)) $(abspath $(ste_trk_w256_EXTRA_LEFS))" \
	  -rd cell_gds="$(CELL_GDS) $(abspath $(W256_TILE_GDS))" -rd black_boxes="$(ste_trk_w256_MACROS)" \
	  > $(BUILD)/ste_trk_w256/logs/gds.log 2>&1 || (tail -20 $(BUILD)/ste_trk_w256/logs/gds.log; exit 1)
	tail -1 $(BUILD)/ste_trk_w256/logs/gds.log

gds-ste_trk_w256: $(BUILD)/ste_trk_w256/final.gds

# Timing views, one corner a session, each with the derivative tile's view of
# that corner; they override the level's rule, which reads the slow tile view
define w256_block_view
$(BUILD)/ste_trk_w256/views/ste_trk_$(1).lib: $(call w256_stamp,$(BUILD)/ste_trk_w256/13_final.odb flow/common/write_views.tcl $(W256_TILE_VIEWS)/ste_tile_$(1).lib)
	mkdir -p $(BUILD)/ste_trk_w256/logs $(BUILD)/ste_trk_w256/views
	LEVEL=ste_trk STAGE=views PREVIOUS=13_final VIEW=$(1) SDC_FOR_VIEWS=1 \
	CORNER_CELL_LIBS="$($(2)_CELL_LIBS)" \
	SDC_FILES="$(ste_trk_w256_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_w256_MACROS)) $(W256_TILE_VIEWS)/ste_tile_$(1).lib" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_w256_MACROS)) $(ste_trk_w256_EXTRA_LEFS)" \
	RESULTS=$(BUILD)/ste_trk_w256 \
	$$(call layout_stage,flow/common/write_views.tcl,$(BUILD)/ste_trk_w256/logs/views_$(1).log)
endef
$(foreach corner,slow typical fast,$(eval $(call w256_block_view,$(corner),$(shell echo $(corner) | tr a-z A-Z))))

doc/pictures/ste_trk_w256.png: $(call w256_stamp,$(BUILD)/ste_trk_w256/13_final.odb flow/spare/picture.tcl)
	PICTURE_DEF=$(BUILD)/ste_trk_w256/final.def PICTURE_PNG=$@ PICTURE_RING=2.5 PICTURE_WIDTH=960 \
	  MACRO_LEFS="$(call macro_lefs,$(ste_trk_w256_MACROS)) $(ste_trk_w256_EXTRA_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/spare/picture.tcl > $(BUILD)/ste_trk_w256/logs/picture.log 2>&1

.PHONY: gds-ste_trk_w256

# ------------------------------------------------------------------------------
# AXI budget at placement
# ------------------------------------------------------------------------------

# Each way's worst path between the AXI pins and the registers, on the placed
# block's estimated wires at SS in the functional mode
$(BUILD)/ste_trk_w256/reports/axi_budget.rpt: $(call w256_stamp,$(BUILD)/ste_trk_w256/6_detail_place.odb flow/top/axi_budget.tcl $(ste_trk_w256_SDC))
	LEVEL=ste_trk STAGE=6_detail_place SIGNOFF_MODE=func TOP_VARIANT_SETTINGS=$(W256_BLOCK_SETTINGS) \
	SDC_FILES="$(ste_trk_w256_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_w256_MACROS)) $(ste_trk_w256_EXTRA_LIBS)" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_w256_MACROS)) $(ste_trk_w256_EXTRA_LEFS)" \
	RESULTS=$(BUILD)/ste_trk_w256 \
	$(call layout_check,flow/top/axi_budget.tcl,$(BUILD)/ste_trk_w256/logs/axi_budget.log)
	cat $@

axi-budget-ste_trk_w256: $(BUILD)/ste_trk_w256/reports/axi_budget.rpt

.PHONY: axi-budget-ste_trk_w256
