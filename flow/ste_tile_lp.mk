# ==============================================================================
# ste_tile_lp.mk : change 2, the low-power tile on a patched tree
# ==============================================================================

lp_stamp = $(foreach file,$(1),$(BUILD)/stamps/$(file).sum)

# ------------------------------------------------------------------------------
# Patched tree
# ------------------------------------------------------------------------------

# Change 2 starts from release 1.1: the tree of change 1 with the patches of
# eco/lp applied on top, in name order, in a copy of its own
LP_TREE    := $(BUILD)/lp/tree
LP_PATCHES := $(sort $(wildcard eco/lp/*.patch))

$(LP_TREE)/applied: $(ECO_TREE)/applied $(call lp_stamp,$(LP_PATCHES))
	rm -rf $(LP_TREE)
	mkdir -p $(LP_TREE)
	cp -r $(addprefix $(ECO_TREE)/,$(ECO_COPIED)) $(LP_TREE)/
	for patch in $(LP_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -d $(LP_TREE) -p1 --batch --forward --silent --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

lp-tree: $(LP_TREE)/applied

.PHONY: lp-tree

# ------------------------------------------------------------------------------
# Level settings: the tile's floorplan, pins, stages and constraints
# ------------------------------------------------------------------------------

ste_tile_lp_TOP             := ste_tile
ste_tile_lp_FLOW_DIR        := flow/tile
ste_tile_lp_VARIANT_SETTINGS := flow/tile/settings_lp.tcl
ste_tile_lp_RTL              = $(call design_files,designs/ste_tile_lp.json)
ste_tile_lp_PARAMETERS      :=
ste_tile_lp_BLACKBOXES      :=
ste_tile_lp_MACROS          := $(ste_tile_MACROS)
ste_tile_lp_SDC             := $(ste_tile_SDC)
ste_tile_lp_STAGES          := $(ste_tile_STAGES)
ste_tile_lp_CELLS           := $(ste_tile_CELLS)
ste_tile_lp_VIEWS_STAGE     := $(ste_tile_VIEWS_STAGE)
ste_tile_lp_EQUIVALENCE_STAGE := $(ste_tile_EQUIVALENCE_STAGE)
ste_tile_lp_MODES           := func shift

# The RTL list is read from the tree, which a clean checkout does not have
# when make reads this file, so synthesis follows the tree's own stamp
$(BUILD)/ste_tile_lp/1_synth.v: $(LP_TREE)/applied

$(foreach index,1 2 3 4 5,$(eval $(call tile_route_stage,$(word $(index),$(ste_tile_ROUTE_STAGES)),$(word $(index),$(tile_route_previous)),ste_tile_lp)))

route-ste_tile_lp: $(BUILD)/ste_tile_lp/10_final.odb

# ------------------------------------------------------------------------------
# GDS and picture of the routed tile
# ------------------------------------------------------------------------------

$(BUILD)/ste_tile_lp/final.gds: $(call lp_stamp,$(BUILD)/ste_tile_lp/10_final.odb flow/common/merge_gds.py)
	klayout -zz -r flow/common/merge_gds.py \
	  -rd def=$(BUILD)/ste_tile_lp/final.def -rd gds=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(ste_tile_MACROS))" \
	  -rd cell_gds="$(CELL_GDS)" -rd black_boxes="$(ste_tile_MACROS)" \
	  > $(BUILD)/ste_tile_lp/logs/gds.log 2>&1 || (tail -20 $(BUILD)/ste_tile_lp/logs/gds.log; exit 1)
	tail -1 $(BUILD)/ste_tile_lp/logs/gds.log

gds-ste_tile_lp: $(BUILD)/ste_tile_lp/final.gds

doc/pictures/ste_tile_lp.png: $(call lp_stamp,$(BUILD)/ste_tile_lp/10_final.odb flow/common/routed_picture.tcl)
	PICTURE_DEF=$(BUILD)/ste_tile_lp/final.def PICTURE_PNG=$@ \
	  MACRO_LEFS="$(call macro_lefs,$(ste_tile_MACROS))" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/routed_picture.tcl > $(BUILD)/ste_tile_lp/logs/picture.log 2>&1

.PHONY: route-ste_tile_lp gds-ste_tile_lp

# ------------------------------------------------------------------------------
# Logic and clock power
# ------------------------------------------------------------------------------

# The goal of change 2 on the tile's power less the macro estimates, from the
# level's sign-off run: sign-off's own macro figure also holds the SRAMs'
# Liberty power, which the change lowers, so its goal cannot see the change.
# Release 1.1's tile fails this check at 41.04 mW.
LOGIC_POWER_MAX_MW := 36.9

logic-power-ste_tile_lp:
	python3 scripts/logic_power.py --run $(BUILD)/signoff/ste_tile_lp --config signoff/ste_tile_lp.toml \
	  --max-mw $(LOGIC_POWER_MAX_MW)

.PHONY: logic-power-ste_tile_lp
