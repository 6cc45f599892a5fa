# ==============================================================================
# Makefile : synthesis, layout and checks of the tile and the top
# ==============================================================================

SHELL      := /bin/bash
BUILD      := build
FLOW_HOME  ?= /opt/orfs/flow

# RTL files of a design description, globs expanded
design_files = $(foreach pattern,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)),$(sort $(wildcard $(pattern))))

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates:
# each input has a stamp whose date moves only when its checksum changes
STAMPS := $(BUILD)/stamps
stamp   = $(foreach file,$(1),$(STAMPS)/$(file).sum)

$(STAMPS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sum=$$(sha1sum < $< | cut -d' ' -f1); [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo $$sum > $@

FORCE:

.PRECIOUS: $(STAMPS)/%.sum

# Each level's flow/LEVEL.mk names, with the level as prefix: FLOW_DIR (its
# stage scripts and settings.tcl), RTL, PARAMETERS, BLACKBOXES, MACROS, SDC,
# STAGES, CELLS (planned), VIEWS_STAGE and EQUIVALENCE_STAGE, and EXTRA_LIBS
# and EXTRA_LEFS for the views of hardened blocks inside it.
include tools/tools.mk
include flow/common/platform.mk
include flow/ste_tile.mk
-include flow/ste_trk.mk
-include flow/ste_trk_eco.mk
-include flow/ste_tile_lp.mk
-include flow/ste_trk_lp.mk
-include flow/ste_tile_spare.mk
-include flow/ste_trk_spare.mk
-include flow/ste_trk_metal.mk
-include flow/ste_tile_1100.mk
-include flow/ste_trk_1100.mk
-include flow/ste_tile_w256.mk
-include flow/ste_trk_w256.mk
-include flow/lp_checks.mk
-include flow/checks.mk
-include flow/w256_checks.mk
-include flow/power.mk
-include flow/hierarchy.mk
-include flow/view_check.mk
-include flow/spare_checks.mk

LEVELS := ste_tile ste_trk ste_tile_lp ste_tile_1100 ste_trk_1100 ste_tile_w256 ste_trk_w256

.PHONY: all synth cells tile top
.DELETE_ON_ERROR:

all: tile

export PLATFORM_DIR TECH_LEF CELL_LEFS SLOW_CELL_LIBS DONT_USE_CELLS TAP_CELL THREADS

# ------------------------------------------------------------------------------
# Layout stages: build/LEVEL/STAGE.odb from flow/LEVEL_DIR/STAGE.tcl
# ------------------------------------------------------------------------------

# $(1) level, $(2) stage, $(3) stage before it (empty for the first)
define stage_rule
$(BUILD)/$(1)/$(2).odb: $(call stamp,$($(1)_FLOW_DIR)/$(2).tcl $($(1)_FLOW_DIR)/settings.tcl $($(1)_VARIANT_SETTINGS) $($(1)_SDC) \
    $(if $(3),$(BUILD)/$(1)/$(3).odb,$(BUILD)/$(1)/1_synth.v) $(wildcard flow/common/*.tcl))
	mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	LEVEL=$(call level_top,$(1)) STAGE=$(2) PREVIOUS=$(3) TILE_VARIANT_SETTINGS=$($(1)_VARIANT_SETTINGS) \
	NETLIST=$(BUILD)/$(1)/1_synth.v \
	SDC_FILES="$($(1)_SDC)" \
	MACRO_LIBS="$(call macro_libs,$($(1)_MACROS)) $($(1)_EXTRA_LIBS)" \
	MACRO_LEFS="$(call macro_lefs,$($(1)_MACROS)) $($(1)_EXTRA_LEFS)" \
	RESULTS=$(BUILD)/$(1) \
	$$(call layout_stage,$($(1)_FLOW_DIR)/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log)
endef

# View $(2) of level $(1), with the cell libraries $(3) of its corner
define write_view
	mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/views
	LEVEL=$(call level_top,$(1)) STAGE=views PREVIOUS=$($(1)_VIEWS_STAGE) VIEW=$(2) SDC_FOR_VIEWS=1 \
	$(if $(3),CORNER_CELL_LIBS="$(3)") \
	SDC_FILES="$($(1)_SDC)" \
	MACRO_LIBS="$(call macro_libs,$($(1)_MACROS)) $($(1)_EXTRA_LIBS)" \
	MACRO_LEFS="$(call macro_lefs,$($(1)_MACROS)) $($(1)_EXTRA_LEFS)" \
	RESULTS=$(BUILD)/$(1) \
	$(call layout_stage,flow/common/write_views.tcl,$(BUILD)/$(1)/logs/views_$(2).log)
endef

upper = $(shell echo $(1) | tr a-z A-Z)

# Stages ahead of $(1) in the list $(2), and the one just before it
ahead = $(if $(filter $(1),$(firstword $(2))),,$(firstword $(2)) $(call ahead,$(1),$(wordlist 2,$(words $(2)),$(2))))
previous = $(lastword $(call ahead,$(1),$(2)))

# ------------------------------------------------------------------------------
# Targets of one level
# ------------------------------------------------------------------------------

# $(1) level
define level_rules
$(BUILD)/$(1)/1_synth.v: $(call stamp,$($(1)_RTL) $($(1)_SDC) tools/synth.tcl scripts/cell_mix.py)
	$$(call synthesize,$(1),$(BUILD)/synth/$(1),$$@)
	python3 scripts/cell_mix.py --netlist $$@ --top $(call level_top,$(1)) --budget $($(1)_CELLS) \
	  > $(BUILD)/synth/$(1)/cell_mix.txt || (cat $(BUILD)/synth/$(1)/cell_mix.txt; exit 1)
	cat $(BUILD)/synth/$(1)/cell_mix.txt

$(foreach stage,$($(1)_STAGES),$(eval $(call stage_rule,$(1),$(stage),$(call previous,$(stage),$($(1)_STAGES)))))

synth-$(1): $(BUILD)/$(1)/1_synth.v
place-$(1): $(BUILD)/$(1)/$(lastword $($(1)_STAGES)).odb
$(foreach stage,$($(1)_STAGES),$(eval $(stage)-$(1): $(BUILD)/$(1)/$(stage).odb))

# Equivalence of the last netlist through global placement with the RTL
equivalence-$(1): $(BUILD)/$(1)/$($(1)_EQUIVALENCE_STAGE).odb
	$$(call prove_equivalence,$(1),$(BUILD)/$(1)/$($(1)_EQUIVALENCE_STAGE).v,$(BUILD)/synth/$(1))

# Floorplan, scan and layer checks of the placed level against its settings
# and SRAM masters. Seen to fail on the derivative tile's placed DEF with the
# core taken from its rows alone (79.4%, the bank columns span the core),
# with the 1.3 tile's masters listed, and with one pin moved over a column.
check-$(1): $(BUILD)/$(1)/$(lastword $($(1)_STAGES)).odb
	CHECK_SETTINGS=$($(1)_FLOW_DIR)/settings.tcl TILE_VARIANT_SETTINGS=$($(1)_VARIANT_SETTINGS) CHECK_DEF=$(BUILD)/$(1)/$(lastword $($(1)_STAGES)).def \
	  CHECK_MACROS="$($(1)_MACROS)" MACRO_LEFS="$(call macro_lefs,$($(1)_MACROS)) $($(1)_EXTRA_LEFS)" \
	  $(OPENROAD) scripts/floorplan_check.tcl > $(BUILD)/$(1)/reports/floorplan_check.rpt; \
	  status=$$$$?; grep -v "^\[\|^read \|generated-by" $(BUILD)/$(1)/reports/floorplan_check.rpt; exit $$$$status
	python3 scripts/cell_mix.py --def $(BUILD)/$(1)/$(lastword $($(1)_STAGES)).def \
	  | tee $(BUILD)/$(1)/reports/cell_mix.rpt

# Early sign-off: constraints and taps of the placed level
early-$(1): $(BUILD)/$(1)/$(lastword $($(1)_STAGES)).odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/$(lastword $($(1)_STAGES)).def

# Views for the level above: LEF abstract and a timing view of each corner,
# from the constraints without their port drivers, which the level above has.
# They carry the name of the level's top module, the block that they stand for.
$(BUILD)/$(1)/views/$(call level_top,$(1)).lef: $(call stamp,$(BUILD)/$(1)/$($(1)_VIEWS_STAGE).odb flow/common/write_views.tcl)
	$$(call write_view,$(1),abstract,)

$(BUILD)/$(1)/views/$(call level_top,$(1))_%.lib: $(call stamp,$(BUILD)/$(1)/$($(1)_VIEWS_STAGE).odb flow/common/write_views.tcl)
	$$(call write_view,$(1),$$*,$$($$(call upper,$$*)_CELL_LIBS))

views-$(1): $(BUILD)/$(1)/views/$(call level_top,$(1)).lef \
    $(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$(call level_top,$(1))_$(corner).lib)

# Picture of the placed level
picture-$(1): $(BUILD)/$(1)/$(lastword $($(1)_STAGES)).odb
	PICTURE_DEF=$(BUILD)/$(1)/$(lastword $($(1)_STAGES)).def PICTURE_PNG=$(BUILD)/$(1)/reports/$(1)_placed.png \
	  MACRO_LEFS="$(call macro_lefs,$($(1)_MACROS)) $($(1)_EXTRA_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_picture.tcl

clean-$(1):
	rm -rf $(BUILD)/$(1) $(BUILD)/synth/$(1)

.PHONY: synth-$(1) place-$(1) equivalence-$(1) check-$(1) early-$(1) views-$(1) picture-$(1) clean-$(1)
.PHONY: $(addsuffix -$(1),$($(1)_STAGES))
endef

OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)

$(foreach level,$(LEVELS),$(if $($(level)_STAGES),$(eval $(call level_rules,$(level)))))

# Hand-off views of both levels (netlist, parasitics, constraints by mode, UPF)
include flow/handoff.mk

synth: $(foreach level,$(LEVELS),$(if $($(level)_STAGES),synth-$(level)))

# Synthesized cells of eight tiles and the top against the planned total
cells: $(BUILD)/ste_tile/1_synth.v $(BUILD)/ste_trk/1_synth.v
	python3 scripts/cell_mix.py --budget 222000 \
	  --level $(BUILD)/ste_tile/1_synth.v:ste_tile:8 --level $(BUILD)/ste_trk/1_synth.v:ste_trk:1
tile: place-ste_tile
top: place-ste_trk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	scripts/ci.sh

# ------------------------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------------------------

# Steps side by side within 15 threads, outside CI (scripts/signoff_steps.py,
# whose --list prints the steps and a plan). make signoff takes every level
# to GDS and views, compares the earlier levels and the 1.1 GHz grade with
# the checksum list, and runs the whole sign-off and the own checks of
# ste_tile_spare and ste_trk_metal (1.0 GHz, the statement's memories) and of
# the derivative's ste_tile_w256 and ste_trk_w256. make signoff-earlier does
# the same for the six earlier levels and the 1.1 GHz grade, and make
# signoff-seeds the seeded DRC runs of the 1.1 GHz and derivative levels.
# RECORD=1 writes the runs' figures into runs/signoff.csv.
SIGNOFF_THREADS    ?= 15
SIGNOFF_STEPS       = python3 scripts/signoff_steps.py --threads $(SIGNOFF_THREADS)

# The own checks' run-time cell models, made once before checks run side by side
check-models: $(MODEL_COPIES)
TILE_LP_DRC_SEEDS  ?=
ECO_DRC_SEEDS      ?=

signoff:
	$(SIGNOFF_STEPS) --set signoff $(if $(filter 1,$(RECORD)),--record)

signoff-earlier:
	$(SIGNOFF_STEPS) --set earlier $(if $(filter 1,$(RECORD)),--record)

signoff-seeds:
	$(SIGNOFF_STEPS) --set seeds --tile-lp-seeds "$(TILE_LP_DRC_SEEDS)" --eco-seeds "$(ECO_DRC_SEEDS)"

.PHONY: ci signoff signoff-earlier signoff-seeds check-models

# ------------------------------------------------------------------------------
# Checksums of the earlier levels
# ------------------------------------------------------------------------------

# The earlier levels' final DEF and netlist in a build must equal those of the
# closing run that wrote signoff/level_checksums.txt; make checksums-write
# lists them again from CHECKSUM_BUILD. Seen to fail on a copy of the tile's
# final.def with one filler moved, and on a build without the files:
#   make checksums-ste_tile BUILD=/tmp/changed_build
#   LEVEL CHECKSUMS FAIL: 1 of 2 files of ste_tile equal in /tmp/changed_build
CHECKSUM_LEVELS := ste_tile ste_trk ste_trk_eco ste_tile_lp ste_trk_lp ste_tile_spare ste_trk_spare ste_tile_1100
CHECKSUM_BUILD  ?= $(BUILD)

checksums-compare:
	python3 scripts/level_checksums.py --build $(BUILD) --check

$(foreach level,$(CHECKSUM_LEVELS),$(eval checksums-$(level): ; python3 scripts/level_checksums.py --build $$(BUILD) --check $(level)))

checksums-write:
	python3 scripts/level_checksums.py --build $(CHECKSUM_BUILD) --write

.PHONY: checksums-compare checksums-write $(addprefix checksums-,$(CHECKSUM_LEVELS))
