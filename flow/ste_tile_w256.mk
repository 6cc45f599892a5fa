# ==============================================================================
# ste_tile_w256.mk : change 5, the derivative tile on the 64x256 SRAM
# ==============================================================================

w256_stamp = $(foreach file,$(1),$(BUILD)/stamps/$(file).sum)

# ------------------------------------------------------------------------------
# Patched tree
# ------------------------------------------------------------------------------

# Release 1.3's tree with the patches of eco/w256 applied on top, in name
# order, in a copy of its own
W256_TREE    := $(BUILD)/w256/tree
W256_PATCHES := $(sort $(wildcard eco/w256/*.patch))

$(W256_TREE)/applied: $(METAL_TREE)/applied $(call w256_stamp,$(W256_PATCHES))
	rm -rf $(W256_TREE)
	mkdir -p $(W256_TREE)
	cp -r $(addprefix $(METAL_TREE)/,$(ECO_COPIED)) $(W256_TREE)/
	for patch in $(W256_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -d $(W256_TREE) -p1 --batch --forward --silent --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

w256-tree: $(W256_TREE)/applied

.PHONY: w256-tree

# ------------------------------------------------------------------------------
# Level settings
# ------------------------------------------------------------------------------

# Release 1.3's function with every SRAM a fakeram7_64x256, on a floorplan of
# its own, with the 1.0 GHz constraints
ste_tile_w256_TOP              := ste_tile
ste_tile_w256_FLOW_DIR         := flow/tile
ste_tile_w256_VARIANT_SETTINGS := flow/tile/settings_w256.tcl
ste_tile_w256_RTL               = $(call design_files,designs/ste_tile_w256.json)
ste_tile_w256_PARAMETERS       :=
ste_tile_w256_BLACKBOXES       :=
ste_tile_w256_MACROS           := fakeram7_64x256
ste_tile_w256_SDC              := constraints/ste_tile_w256.sdc
ste_tile_w256_STAGES           := 1_floorplan_w256 $(wordlist 2,$(words $(ste_tile_STAGES)),$(ste_tile_STAGES))
ste_tile_w256_CELLS            := 28500
ste_tile_w256_VIEWS_STAGE      := 12_final
ste_tile_w256_EQUIVALENCE_STAGE := $(ste_tile_EQUIVALENCE_STAGE)
ste_tile_w256_MODES            := func shift

# The RTL list is read from the tree, which a clean checkout does not have
# when make reads this file, so synthesis follows the tree's own stamp
$(BUILD)/ste_tile_w256/1_synth.v: $(W256_TREE)/applied

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

$(foreach index,1 2 3 4 5,$(eval $(call tile_route_stage,$(word $(index),$(ste_tile_ROUTE_STAGES)),$(word $(index),$(tile_route_previous)),ste_tile_w256)))

route-ste_tile_w256: $(BUILD)/ste_tile_w256/10_final.odb

.PHONY: route-ste_tile_w256

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------

# The spare stage of change 3 on the routed tile, with its rules. The final
# stage runs again after it and writes final.def over the routed one, so the
# spare stage reads a copy of the routed tile's wires of its own.
W256_TILE_ROUTED := $(BUILD)/ste_tile_w256/10_final.spef

$(W256_TILE_ROUTED): $(call w256_stamp,$(BUILD)/ste_tile_w256/10_final.odb)
	cp $(BUILD)/ste_tile_w256/final.spef $@

W256_SPARE_SETTINGS := flow/spare/settings_w256.tcl
W256_TILE_INPUTS := $(W256_SPARE_SETTINGS) flow/tile/settings.tcl flow/tile/settings_lp.tcl $(ste_tile_w256_VARIANT_SETTINGS) \
                     flow/spare/settings.tcl flow/spare/clusters.tcl \
                     $(ste_tile_w256_SDC) $(wildcard flow/common/*.tcl) tools/layout_hooks.tcl

# $(1) stage, $(2) script, $(3) inputs beyond the scripts, $(4) stage before
define w256_tile_stage
$(BUILD)/ste_tile_w256/$(1).odb: $(call w256_stamp,$(2) $(W256_TILE_INPUTS) $(3))
	mkdir -p $(BUILD)/ste_tile_w256/logs $(BUILD)/ste_tile_w256/reports
	LEVEL=ste_tile STAGE=$(1) PREVIOUS=$(4) START_DB=$(BUILD)/ste_tile_w256/10_final.odb START_SPEF=$(W256_TILE_ROUTED) \
	TILE_VARIANT_SETTINGS=$(ste_tile_w256_VARIANT_SETTINGS) SPARE_VARIANT_SETTINGS=$(W256_SPARE_SETTINGS) \
	SDC_FILES="$(ste_tile_w256_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_tile_w256_MACROS))" \
	MACRO_LEFS="$(call macro_lefs,$(ste_tile_w256_MACROS))" \
	RESULTS=$(BUILD)/ste_tile_w256 \
	$$(call layout_stage,$(2),$(BUILD)/ste_tile_w256/logs/$(1).log)
endef

$(eval $(call w256_tile_stage,11_spares,flow/spare/1_tile_spares.tcl,$(BUILD)/ste_tile_w256/10_final.odb $(W256_TILE_ROUTED),))
$(eval $(call w256_tile_stage,12_final,flow/tile/10_final.tcl,$(BUILD)/ste_tile_w256/11_spares.odb,11_spares))

spares-ste_tile_w256: $(BUILD)/ste_tile_w256/12_final.odb

.PHONY: spares-ste_tile_w256

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------

$(BUILD)/ste_tile_w256/final.gds: $(call w256_stamp,$(BUILD)/ste_tile_w256/12_final.odb flow/common/merge_gds.py)
	klayout -zz -r flow/common/merge_gds.py \
	  -rd def=$(BUILD)/ste_tile_w256/final.def -rd gds=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(ste_tile_w256_MACROS))" \
	  -rd cell_gds="$(CELL_GDS)" -rd black_boxes="$(ste_tile_w256_MACROS)" \
	  > $(BUILD)/ste_tile_w256/logs/gds.log 2>&1 || (tail -20 $(BUILD)/ste_tile_w256/logs/gds.log; exit 1)
	tail -1 $(BUILD)/ste_tile_w256/logs/gds.log

gds-ste_tile_w256: $(BUILD)/ste_tile_w256/final.gds

doc/pictures/ste_tile_w256.png: $(call w256_stamp,$(BUILD)/ste_tile_w256/12_final.odb flow/spare/picture.tcl)
	PICTURE_DEF=$(BUILD)/ste_tile_w256/final.def PICTURE_PNG=$@ PICTURE_RING=1.0 PICTURE_WIDTH=480 \
	  MACRO_LEFS="$(call macro_lefs,$(ste_tile_w256_MACROS))" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/spare/picture.tcl > $(BUILD)/ste_tile_w256/logs/picture.log 2>&1

.PHONY: gds-ste_tile_w256

