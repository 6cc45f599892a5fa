# ==============================================================================
# ste_trk_lp.mk : change 2 at the block, release 1.1 with the low-power tiles
# ==============================================================================

lp_block_stamp = $(foreach file,$(1),$(BUILD)/stamps/$(file).sum)

# ------------------------------------------------------------------------------
# Level settings
# ------------------------------------------------------------------------------

ste_trk_lp_TOP          := ste_trk
ste_trk_lp_RTL           = $(call design_files,designs/ste_trk_lp.json)
ste_trk_lp_PARAMETERS   := $(ste_trk_PARAMETERS)
ste_trk_lp_BLACKBOXES   := $(ste_trk_BLACKBOXES)
ste_trk_lp_KEEP_MODULES := $(ste_trk_KEEP_MODULES)
ste_trk_lp_MACROS       := $(ste_trk_MACROS)
ste_trk_lp_SDC          := $(ste_trk_SDC)
ste_trk_lp_CELLS        := $(ste_trk_CELLS)
ste_trk_lp_VIEWS_STAGE  := 2_final
ste_trk_lp_MODES        := func trk_off shift

# The low-power tile's views stand in for release 1.0's
LP_TILE_VIEWS := $(BUILD)/ste_tile_lp/views
LP_TILE_LIBS  := $(foreach corner,slow typical fast,$(LP_TILE_VIEWS)/ste_tile_$(corner).lib)
LP_TILE_GDS   := $(BUILD)/ste_tile_lp/final.gds
ste_trk_lp_EXTRA_LEFS := $(LP_TILE_VIEWS)/ste_tile.lef
ste_trk_lp_EXTRA_LIBS := $(LP_TILE_VIEWS)/ste_tile_slow.lib

# ------------------------------------------------------------------------------
# Synthesis of the block's RTL
# ------------------------------------------------------------------------------

# The top's RTL is release 1.1's, the tile a black box, so this netlist is the
# ECO level's; it is the reference of the block's equivalence
$(BUILD)/ste_trk_lp/1_synth.v: $(LP_TREE)/applied $(call lp_block_stamp,$(ste_trk_SDC) tools/synth.tcl scripts/cell_mix.py \
    $(ste_trk_lp_EXTRA_LIBS))
	$(call synthesize,ste_trk_lp,$(BUILD)/synth/ste_trk_lp,$@)
	python3 scripts/cell_mix.py --netlist $@ --top ste_trk --budget $(ste_trk_lp_CELLS) \
	  > $(BUILD)/synth/ste_trk_lp/cell_mix.txt || (cat $(BUILD)/synth/ste_trk_lp/cell_mix.txt; exit 1)
	cat $(BUILD)/synth/ste_trk_lp/cell_mix.txt

synth-ste_trk_lp: $(BUILD)/ste_trk_lp/1_synth.v

.PHONY: synth-ste_trk_lp

# ------------------------------------------------------------------------------
# The routed block with the new tiles
# ------------------------------------------------------------------------------

# Release 1.1's final database is the start. The new tile must have the old
# one's abstract byte for byte, so that every wire to it still lands.
LP_BLOCK_START := $(BUILD)/ste_trk_eco/2_final.odb
LP_BLOCK_INPUTS := flow/top/settings.tcl flow/top/corners.tcl flow/top/clock_trunk.tcl flow/top/repair.tcl \
                   $(ste_trk_SDC) $(wildcard flow/common/*.tcl) tools/layout_hooks.tcl \
                   $(ste_trk_lp_EXTRA_LEFS) $(LP_TILE_LIBS)

# $(1) stage, $(2) script, $(3) inputs beyond the scripts, $(4) stage before
# $(5) the modes, one session each; the last one's session saves the stage
define lp_block_stage
$(BUILD)/ste_trk_lp/$(1).odb: $(call lp_block_stamp,$(2) $(LP_BLOCK_INPUTS) $(3))
	mkdir -p $(BUILD)/ste_trk_lp/logs $(BUILD)/ste_trk_lp/reports
	cmp $(TILE_VIEWS)/ste_tile.lef $(LP_TILE_VIEWS)/ste_tile.lef
	$(foreach mode,$(5),
	LEVEL=ste_trk STAGE=$(1) PREVIOUS=$(4) START_DB=$(LP_BLOCK_START) START_SPEF=$(BUILD)/ste_trk_eco/final.spef \
	SIGNOFF_MODE=$(mode) SAVE_STAGE=$(if $(filter $(mode),$(lastword $(5))),1,0) \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS))" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_lp_EXTRA_LEFS)" \
	TILE_VIEWS=$(LP_TILE_VIEWS) \
	RESULTS=$(BUILD)/ste_trk_lp \
	$$(call layout_stage,$(2),$(BUILD)/ste_trk_lp/logs/$(1)_$(mode).log))
endef

$(eval $(call lp_block_stage,1_bind,flow/lp/1_bind.tcl,$(LP_BLOCK_START) $(BUILD)/ste_trk_eco/final.spef $(TILE_VIEWS)/ste_tile.lef,,shift trk_off func))
$(eval $(call lp_block_stage,2_final,flow/top/11_final.tcl,$(BUILD)/ste_trk_lp/1_bind.odb,1_bind,func))

bind-ste_trk_lp: $(BUILD)/ste_trk_lp/2_final.odb

.PHONY: bind-ste_trk_lp

# ------------------------------------------------------------------------------
# GDS, views and picture
# ------------------------------------------------------------------------------

# Merged with the low-power tile's GDS
$(BUILD)/ste_trk_lp/final.gds: $(call lp_block_stamp,$(BUILD)/ste_trk_lp/2_final.odb $(LP_TILE_GDS) flow/common/merge_gds.py)
	klayout -zz -r flow/common/merge_gds.py \
	  -rd def=$(BUILD)/ste_trk_lp/final.def -rd gds=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(ste_trk_MACROS)) $(abspath $(ste_trk_lp_EXTRA_LEFS))" \
	  -rd cell_gds="$(CELL_GDS) $(abspath $(LP_TILE_GDS))" -rd black_boxes="$(ste_trk_MACROS)" \
	  > $(BUILD)/ste_trk_lp/logs/gds.log 2>&1 || (tail -20 $(BUILD)/ste_trk_lp/logs/gds.log; exit 1)
	tail -1 $(BUILD)/ste_trk_lp/logs/gds.log

gds-ste_trk_lp: $(BUILD)/ste_trk_lp/final.gds

# Views carry the top module's name, ste_trk, as the block that they stand for
LP_BLOCK_VIEWS := $(BUILD)/ste_trk_lp/views

define lp_block_view
$(LP_BLOCK_VIEWS)/ste_trk_$(1).lib: $(call lp_block_stamp,$(BUILD)/ste_trk_lp/2_final.odb flow/common/write_views.tcl $(LP_TILE_VIEWS)/ste_tile_$(1).lib)
	mkdir -p $(BUILD)/ste_trk_lp/logs $(LP_BLOCK_VIEWS)
	LEVEL=ste_trk STAGE=views PREVIOUS=2_final VIEW=$(1) SDC_FOR_VIEWS=1 \
	CORNER_CELL_LIBS="$($(2)_CELL_LIBS)" \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS)) $(LP_TILE_VIEWS)/ste_tile_$(1).lib" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_lp_EXTRA_LEFS)" \
	RESULTS=$(BUILD)/ste_trk_lp \
	$$(call layout_stage,flow/common/write_views.tcl,$(BUILD)/ste_trk_lp/logs/views_$(1).log)
endef
$(foreach corner,slow typical fast,$(eval $(call lp_block_view,$(corner),$(shell echo $(corner) | tr a-z A-Z))))

$(LP_BLOCK_VIEWS)/ste_trk.lef: $(call lp_block_stamp,$(BUILD)/ste_trk_lp/2_final.odb flow/common/write_views.tcl)
	mkdir -p $(BUILD)/ste_trk_lp/logs $(LP_BLOCK_VIEWS)
	LEVEL=ste_trk STAGE=views PREVIOUS=2_final VIEW=abstract SDC_FOR_VIEWS=1 \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS)) $(ste_trk_lp_EXTRA_LIBS)" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_lp_EXTRA_LEFS)" \
	RESULTS=$(BUILD)/ste_trk_lp \
	$(call layout_stage,flow/common/write_views.tcl,$(BUILD)/ste_trk_lp/logs/views_abstract.log)

views-ste_trk_lp: $(LP_BLOCK_VIEWS)/ste_trk.lef $(foreach corner,slow typical fast,$(LP_BLOCK_VIEWS)/ste_trk_$(corner).lib)

doc/pictures/ste_trk_lp.png: $(call lp_block_stamp,$(BUILD)/ste_trk_lp/2_final.odb flow/common/routed_picture.tcl)
	PICTURE_DEF=$(BUILD)/ste_trk_lp/final.def PICTURE_PNG=$@ \
	  MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_lp_EXTRA_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/routed_picture.tcl > $(BUILD)/ste_trk_lp/logs/picture.log 2>&1

.PHONY: gds-ste_trk_lp views-ste_trk_lp

# Equivalence of the block's final netlist with its RTL, as a check of its
# own while working; the sign-off run's equivalence is the one that counts
equivalence-ste_trk_lp: $(LP_TREE)/applied $(BUILD)/ste_trk_lp/1_synth.v
	$(call prove_equivalence,ste_trk_lp,$(BUILD)/ste_trk_lp/final.v,$(BUILD)/synth/ste_trk_lp)

.PHONY: equivalence-ste_trk_lp

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The refresh changes no cell and no wire of release 1.1's block, so its final
# DEF, netlist and parasitics must equal release 1.1's byte for byte. Sign-off
# refuses a frozen start that equals the final layout, and this comparison
# stands in for its frozen check. Seen to fail against release 1.0's top.
FROZEN_START_ste_trk_lp ?= $(BUILD)/ste_trk_eco

frozen-ste_trk_lp:
	@for file in final.def final.v final.spef; do \
	  test -f $(BUILD)/ste_trk_lp/$$file || { echo "FROZEN FAIL ste_trk_lp: no $$file"; exit 1; }; \
	  test -f $(FROZEN_START_ste_trk_lp)/$$file || { echo "FROZEN FAIL ste_trk_lp: no start $$file"; exit 1; }; \
	  cmp -s $(FROZEN_START_ste_trk_lp)/$$file $(BUILD)/ste_trk_lp/$$file || \
	    { echo "FROZEN FAIL ste_trk_lp: $$file differs from $(FROZEN_START_ste_trk_lp)/$$file"; exit 1; }; \
	  echo "$$file equals $(FROZEN_START_ste_trk_lp)/$$file"; \
	done
	@echo "FROZEN PASS ste_trk_lp: layout, netlist and parasitics of release 1.1 kept"

.PHONY: frozen-ste_trk_lp
