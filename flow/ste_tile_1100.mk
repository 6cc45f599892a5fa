# ==============================================================================
# ste_tile_1100.mk : change 4, the tile of the 1.1 GHz grade
# ==============================================================================

grade_stamp = $(foreach file,$(1),$(BUILD)/stamps/$(file).sum)

# ------------------------------------------------------------------------------
# Level settings
# ------------------------------------------------------------------------------

# Release 1.3's function from the patched tree, on release 1.3's floorplan,
# with the grade's constraints
ste_tile_1100_TOP              := ste_tile
ste_tile_1100_FLOW_DIR         := flow/tile
ste_tile_1100_VARIANT_SETTINGS := flow/tile/settings_1100.tcl
ste_tile_1100_RTL               = $(call design_files,designs/ste_tile_1100.json)
ste_tile_1100_PARAMETERS       :=
ste_tile_1100_BLACKBOXES       :=
ste_tile_1100_MACROS           := $(ste_tile_MACROS)
ste_tile_1100_SDC              := constraints/ste_tile_1100.sdc
ste_tile_1100_STAGES           := $(ste_tile_STAGES)
ste_tile_1100_CELLS            := $(ste_tile_CELLS)
ste_tile_1100_VIEWS_STAGE      := 12_final
ste_tile_1100_EQUIVALENCE_STAGE := $(ste_tile_EQUIVALENCE_STAGE)
ste_tile_1100_MODES            := func shift

# The RTL list is read from the tree, which a clean checkout does not have
# when make reads this file, so synthesis follows the tree's own stamp
$(BUILD)/ste_tile_1100/1_synth.v: $(METAL_TREE)/applied

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

$(foreach index,1 2 3 4 5,$(eval $(call tile_route_stage,$(word $(index),$(ste_tile_ROUTE_STAGES)),$(word $(index),$(tile_route_previous)),ste_tile_1100)))

route-ste_tile_1100: $(BUILD)/ste_tile_1100/10_final.odb

.PHONY: route-ste_tile_1100

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------

# The spare stage of change 3 on the routed tile, with its rules. The final
# stage runs again after it and writes final.def over the routed one, so the
# spare stage reads a copy of the routed tile's wires of its own.
GRADE_TILE_ROUTED := $(BUILD)/ste_tile_1100/10_final.spef

$(GRADE_TILE_ROUTED): $(call grade_stamp,$(BUILD)/ste_tile_1100/10_final.odb)
	cp $(BUILD)/ste_tile_1100/final.spef $@

GRADE_TILE_INPUTS := flow/tile/settings.tcl flow/tile/settings_lp.tcl $(ste_tile_1100_VARIANT_SETTINGS) \
                     flow/spare/settings.tcl flow/spare/clusters.tcl \
                     $(ste_tile_1100_SDC) $(wildcard flow/common/*.tcl) tools/layout_hooks.tcl

# $(1) stage, $(2) script, $(3) inputs beyond the scripts, $(4) stage before
define grade_tile_stage
$(BUILD)/ste_tile_1100/$(1).odb: $(call grade_stamp,$(2) $(GRADE_TILE_INPUTS) $(3))
	mkdir -p $(BUILD)/ste_tile_1100/logs $(BUILD)/ste_tile_1100/reports
	LEVEL=ste_tile STAGE=$(1) PREVIOUS=$(4) START_DB=$(BUILD)/ste_tile_1100/10_final.odb START_SPEF=$(GRADE_TILE_ROUTED) \
	TILE_VARIANT_SETTINGS=$(ste_tile_1100_VARIANT_SETTINGS) \
	SDC_FILES="$(ste_tile_1100_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_tile_MACROS))" \
	MACRO_LEFS="$(call macro_lefs,$(ste_tile_MACROS))" \
	RESULTS=$(BUILD)/ste_tile_1100 \
	$$(call layout_stage,$(2),$(BUILD)/ste_tile_1100/logs/$(1).log)
endef

$(eval $(call grade_tile_stage,11_spares,flow/spare/1_tile_spares.tcl,$(BUILD)/ste_tile_1100/10_final.odb $(GRADE_TILE_ROUTED),))
$(eval $(call grade_tile_stage,12_final,flow/tile/10_final.tcl,$(BUILD)/ste_tile_1100/11_spares.odb,11_spares))

spares-ste_tile_1100: $(BUILD)/ste_tile_1100/12_final.odb

.PHONY: spares-ste_tile_1100

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------

$(BUILD)/ste_tile_1100/final.gds: $(call grade_stamp,$(BUILD)/ste_tile_1100/12_final.odb flow/common/merge_gds.py)
	klayout -zz -r flow/common/merge_gds.py \
	  -rd def=$(BUILD)/ste_tile_1100/final.def -rd gds=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(ste_tile_MACROS))" \
	  -rd cell_gds="$(CELL_GDS)" -rd black_boxes="$(ste_tile_MACROS)" \
	  > $(BUILD)/ste_tile_1100/logs/gds.log 2>&1 || (tail -20 $(BUILD)/ste_tile_1100/logs/gds.log; exit 1)
	tail -1 $(BUILD)/ste_tile_1100/logs/gds.log

gds-ste_tile_1100: $(BUILD)/ste_tile_1100/final.gds

doc/pictures/ste_tile_1100.png: $(call grade_stamp,$(BUILD)/ste_tile_1100/12_final.odb flow/spare/picture.tcl)
	PICTURE_DEF=$(BUILD)/ste_tile_1100/final.def PICTURE_PNG=$@ PICTURE_RING=1.0 PICTURE_WIDTH=480 \
	  MACRO_LEFS="$(call macro_lefs,$(ste_tile_MACROS))" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/spare/picture.tcl > $(BUILD)/ste_tile_1100/logs/picture.log 2>&1

.PHONY: gds-ste_tile_1100

# ------------------------------------------------------------------------------
# Port and register paths
# ------------------------------------------------------------------------------

# Worst setup slack at SS in the functional mode of each class of path, on
# the wires of the level's sign-off run, for the run record; PATH_LEVEL names
# another tile level to set beside it
PATH_LEVEL ?= ste_tile_1100

paths-tile:
	mkdir -p $(BUILD)/$(PATH_LEVEL)/logs $(BUILD)/$(PATH_LEVEL)/reports
	LEVEL=ste_tile STAGE=paths PREVIOUS=$($(PATH_LEVEL)_VIEWS_STAGE) SIGNOFF_MODE=func \
	SDC_FILES="$($(PATH_LEVEL)_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_tile_MACROS))" \
	MACRO_LEFS="$(call macro_lefs,$(ste_tile_MACROS))" \
	PATH_SPEF=$(BUILD)/signoff/$(PATH_LEVEL)/parasitics/SS.spef PATH_REPORT=$(BUILD)/$(PATH_LEVEL)/reports/path_classes.rpt \
	RESULTS=$(BUILD)/$(PATH_LEVEL) \
	$(call layout_check,scripts/path_classes.tcl,$(BUILD)/$(PATH_LEVEL)/logs/path_classes.log)
	cat $(BUILD)/$(PATH_LEVEL)/reports/path_classes.rpt

.PHONY: paths-tile
