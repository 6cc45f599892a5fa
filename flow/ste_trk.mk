# ==============================================================================
# ste_trk.mk : top level settings for make
# ==============================================================================

ste_trk_FLOW_DIR   := flow/top
ste_trk_RTL        := $(call design_files,designs/ste_trk.json)
ste_trk_PARAMETERS :=
# The tile stays an instance; its placed views stand for it
ste_trk_BLACKBOXES := ste_tile
# The clamps keep their own module and gates, one plain gate on every tile
# output bit, as the power intent maps them
ste_trk_KEEP_MODULES := tile_clamp
ste_trk_MACROS     := fakeram_256x128
ste_trk_SDC        := constraints/ste_trk.sdc
ste_trk_STAGES     := 1_floorplan 2_pin_place 3_power_grid 4_scan_swap 5_global_place 6_detail_place
ste_trk_CELLS      := 14000

# Views of the placed tile, written by the tile's flow
TILE_VIEWS         ?= $(BUILD)/ste_tile/views
ste_trk_EXTRA_LEFS := $(TILE_VIEWS)/ste_tile.lef
ste_trk_EXTRA_LIBS := $(TILE_VIEWS)/ste_tile_slow.lib

# Netlist that the equivalence check proves: the placed one, since setup
# repair runs after the first legal placement
ste_trk_EQUIVALENCE_STAGE := 6_detail_place

# Content stamps as the Makefile's stamp helper names them; that helper is
# defined after this file is read
top_stamp = $(foreach file,$(1),$(BUILD)/stamps/$(file).sum)

# The outline follows the tile's abstract
$(BUILD)/ste_trk/1_floorplan.odb: $(call top_stamp,$(ste_trk_EXTRA_LEFS) $(ste_trk_EXTRA_LIBS))

# Placement takes a repair setting from the hooks, and its planned repeaters
# and scan chains from scripts of its own
# The grid stage places the bumps with procedures of their own
$(BUILD)/ste_trk/3_power_grid.odb: $(call top_stamp,flow/top/bumps.tcl)
$(BUILD)/ste_trk/5_global_place.odb: $(call top_stamp,tools/layout_hooks.tcl flow/top/spine_repeaters.tcl \
  flow/top/scan_chains.tcl)

# ------------------------------------------------------------------------------
# Placed timing of every mode, the bump feed points and the picture
# ------------------------------------------------------------------------------

TOP_MODES := func trk_off shift

$(BUILD)/ste_trk/reports/timing_%.rpt: $(call top_stamp,$(BUILD)/ste_trk/6_detail_place.odb flow/top/report_timing.tcl $(ste_trk_SDC))
	LEVEL=ste_trk STAGE=6_detail_place SIGNOFF_MODE=$* \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS)) $(ste_trk_EXTRA_LIBS)" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_EXTRA_LEFS)" \
	RESULTS=$(BUILD)/ste_trk \
	$(call layout_check,flow/top/report_timing.tcl,$(BUILD)/ste_trk/logs/timing_$*.log)

timing-ste_trk: $(foreach mode,$(TOP_MODES),$(BUILD)/ste_trk/reports/timing_$(mode).rpt)
	@grep -h "^mode\|^wns\|^tns" $^

# Cells added after synthesis at each stage, by cause, one session a stage
GROWTH_STAGES := 5_global_place 6_detail_place 7_clock_tree 8_global_route 10_eco 11_final

$(BUILD)/ste_trk/reports/cell_growth_%.rpt: $(call top_stamp,$(BUILD)/ste_trk/%.odb scripts/cell_growth.tcl $(BUILD)/ste_trk/1_synth.v)
	GROWTH_DB=$(BUILD)/ste_trk/$*.odb GROWTH_SYNTH=$(BUILD)/ste_trk/1_synth.v GROWTH_REPORT=$@ \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_EXTRA_LEFS)" \
	$(call layout_check,scripts/cell_growth.tcl,$(BUILD)/ste_trk/logs/cell_growth_$*.log)

growth-ste_trk: $(foreach stage,$(GROWTH_STAGES),$(BUILD)/ste_trk/reports/cell_growth_$(stage).rpt)
	@tail -qn 1 $^

.PHONY: growth-ste_trk

# The grid stage writes the feed points; the copy beside it is committed
flow/top/power_sources.toml: $(BUILD)/ste_trk/3_power_grid.odb
	cp $(BUILD)/ste_trk/power_sources.toml $@

# Small picture of the placed top, with its cells, for the documents
doc/pictures/ste_trk_placed.png: $(BUILD)/ste_trk/6_detail_place.odb flow/top/picture.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$(BUILD)/ste_trk/6_detail_place.def PICTURE_PNG=$(BUILD)/ste_trk/reports/ste_trk_cells.png \
	  MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_EXTRA_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top/picture.tcl > $(BUILD)/ste_trk/logs/picture.log 2>&1
	convert $(BUILD)/ste_trk/reports/ste_trk_cells.png -resize 800x -colors 64 $@

.PHONY: timing-ste_trk

# ------------------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------------------

# These stages follow the placed top but stay out of the stage list, whose
# last stage the checks of the placed level read. They time the slow and the
# fast corner together, each with the tile's view of that corner; the final
# stage also the typical one.
ste_trk_ROUTE_STAGES := 7_clock_tree 8_global_route 9_detail_route 10_eco 11_final
ste_trk_VIEWS_STAGE  := 11_final

TILE_CORNER_LIBS := $(foreach corner,slow typical fast,$(TILE_VIEWS)/ste_tile_$(corner).lib)
TOP_ROUTE_INPUTS := flow/top/settings.tcl flow/top/corners.tcl flow/top/clock_trunk.tcl flow/top/repair.tcl \
                    flow/top/spine_repeaters.tcl $(ste_trk_SDC) \
                    $(wildcard flow/common/*.tcl) tools/layout_hooks.tcl $(ste_trk_EXTRA_LEFS) $(TILE_CORNER_LIBS)

# Stage $(1) of the top after stage $(2)
define top_route_stage
$(BUILD)/ste_trk/$(1).odb: $(call top_stamp,flow/top/$(1).tcl $(TOP_ROUTE_INPUTS) $(BUILD)/ste_trk/$(2).odb)
	mkdir -p $(BUILD)/ste_trk/logs $(BUILD)/ste_trk/reports
	LEVEL=ste_trk STAGE=$(1) PREVIOUS=$(2) \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS))" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_EXTRA_LEFS)" \
	TILE_VIEWS=$(TILE_VIEWS) \
	RESULTS=$(BUILD)/ste_trk \
	$$(call layout_stage,flow/top/$(1).tcl,$(BUILD)/ste_trk/logs/$(1).log)

$(1)-ste_trk: $(BUILD)/ste_trk/$(1).odb
.PHONY: $(1)-ste_trk
endef

top_route_previous := $(lastword $(ste_trk_STAGES)) $(ste_trk_ROUTE_STAGES)
$(foreach index,1 2 3 4 5,$(eval $(call top_route_stage,$(word $(index),$(ste_trk_ROUTE_STAGES)),$(word $(index),$(top_route_previous)))))

route-ste_trk: $(BUILD)/ste_trk/11_final.odb

.PHONY: route-ste_trk

# ------------------------------------------------------------------------------
# GDS, picture and views of the routed top
# ------------------------------------------------------------------------------

# The tile's routed layout is one cell of the top's GDS, in place of its
# abstract; the position tables stay black boxes with their LEF pins. The
# reader finds LEF files relative to the DEF's folder, so the tile's abstract
# is named by its full path: without it the mirrored tiles of the south row
# were placed one tile height too low.
TILE_GDS ?= $(BUILD)/ste_tile/final.gds

$(BUILD)/ste_trk/final.gds: $(call top_stamp,$(BUILD)/ste_trk/11_final.odb $(TILE_GDS) flow/common/merge_gds.py)
	klayout -zz -r flow/common/merge_gds.py \
	  -rd def=$(BUILD)/ste_trk/final.def -rd gds=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(ste_trk_MACROS)) $(abspath $(ste_trk_EXTRA_LEFS))" \
	  -rd cell_gds="$(CELL_GDS) $(abspath $(TILE_GDS))" -rd black_boxes="$(ste_trk_MACROS)" \
	  > $(BUILD)/ste_trk/logs/gds.log 2>&1 || (tail -20 $(BUILD)/ste_trk/logs/gds.log; exit 1)
	tail -1 $(BUILD)/ste_trk/logs/gds.log

gds-ste_trk: $(BUILD)/ste_trk/final.gds

# Small picture of the routed top for the documents
doc/pictures/ste_trk.png: $(call top_stamp,$(BUILD)/ste_trk/11_final.odb flow/common/routed_picture.tcl)
	PICTURE_DEF=$(BUILD)/ste_trk/final.def PICTURE_PNG=$@ \
	  MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_EXTRA_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/routed_picture.tcl > $(BUILD)/ste_trk/logs/picture.log 2>&1

# Timing views, one corner a session, each with the tile's view of that
# corner; they override the level's rule, which reads the slow tile view
define top_timing_view
$(BUILD)/ste_trk/views/ste_trk_$(1).lib: $(call top_stamp,$(BUILD)/ste_trk/11_final.odb flow/common/write_views.tcl $(TILE_VIEWS)/ste_tile_$(1).lib)
	mkdir -p $(BUILD)/ste_trk/logs $(BUILD)/ste_trk/views
	LEVEL=ste_trk STAGE=views PREVIOUS=$(ste_trk_VIEWS_STAGE) VIEW=$(1) SDC_FOR_VIEWS=1 \
	CORNER_CELL_LIBS="$($(2)_CELL_LIBS)" \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS)) $(TILE_VIEWS)/ste_tile_$(1).lib" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_EXTRA_LEFS)" \
	RESULTS=$(BUILD)/ste_trk \
	$$(call layout_stage,flow/common/write_views.tcl,$(BUILD)/ste_trk/logs/views_$(1).log)
endef
$(foreach corner,slow typical fast,$(eval $(call top_timing_view,$(corner),$(shell echo $(corner) | tr a-z A-Z))))

.PHONY: gds-ste_trk

# ------------------------------------------------------------------------------
# Drop map of a sign-off run
# ------------------------------------------------------------------------------

# One panel a supply net, from the ir and layout folders of the run named by
# DROP_RUN, with the bump feed points of DROP_SOURCES, for example
#   make drop-map-ste_trk DROP_RUN=build/signoff/ir_1 DROP_PNG=doc/pictures/NAME.png
DROP_RUN     ?= $(BUILD)/signoff/ste_trk
DROP_SOURCES ?= flow/top/power_sources.toml
DROP_PNG     ?= $(DROP_RUN)/ir/drop_map.png
DROP_LABEL   ?= $(DROP_RUN)

drop-map-ste_trk:
	klayout -zz -r scripts/drop_map.py -rd ir=$(DROP_RUN)/ir -rd sources=$(DROP_SOURCES) \
	  -rd def=$(DROP_RUN)/layout/final.def -rd png=$(DROP_PNG) -rd label="$(DROP_LABEL)" \
	  -rd lefs="$(ste_trk_EXTRA_LEFS) $(call macro_lefs,$(ste_trk_MACROS))"

.PHONY: drop-map-ste_trk
