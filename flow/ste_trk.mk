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
	$(call layout_stage,flow/top/report_timing.tcl,$(BUILD)/ste_trk/logs/timing_$*.log)

timing-ste_trk: $(foreach mode,$(TOP_MODES),$(BUILD)/ste_trk/reports/timing_$(mode).rpt)
	@grep -h "^mode\|^wns\|^tns" $^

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
