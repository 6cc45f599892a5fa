# ==============================================================================
# ste_trk_eco.mk : change 1 as an ECO of the routed top
# ==============================================================================

eco_stamp = $(foreach file,$(1),$(BUILD)/stamps/$(file).sum)

# ------------------------------------------------------------------------------
# Patched tree
# ------------------------------------------------------------------------------

# The RTL, model, vectors and testbench of release 1.0 stay as committed; the
# change is a set of patches, applied in name order to a copy in the build
ECO_TREE    := $(BUILD)/eco/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := rtl tb model tests
ECO_SOURCES := $(shell find $(ECO_COPIED) -type f -not -name '*.pyc')

$(ECO_TREE)/applied: $(call eco_stamp,$(ECO_PATCHES) $(ECO_SOURCES))
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -d $(ECO_TREE) -p1 --batch --forward --silent --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco-tree: $(ECO_TREE)/applied

# The patched vectors are generated, so the patched model must pass its
# self-test and write them again exactly
eco-vectors: $(ECO_TREE)/applied
	python3 $(ECO_TREE)/model/test_model.py
	rm -rf $(BUILD)/eco/vectors
	python3 $(ECO_TREE)/model/gen_vectors.py --out $(BUILD)/eco/vectors
	diff -r -q $(BUILD)/eco/vectors $(ECO_TREE)/tests/cases

.PHONY: eco-tree eco-vectors

# ------------------------------------------------------------------------------
# Level settings
# ------------------------------------------------------------------------------

ste_trk_eco_TOP          := ste_trk
ste_trk_eco_RTL           = $(call design_files,designs/ste_trk_eco.json)
ste_trk_eco_PARAMETERS   := $(ste_trk_PARAMETERS)
ste_trk_eco_BLACKBOXES   := $(ste_trk_BLACKBOXES)
ste_trk_eco_KEEP_MODULES := $(ste_trk_KEEP_MODULES)
ste_trk_eco_MACROS       := $(ste_trk_MACROS)
ste_trk_eco_SDC          := $(ste_trk_SDC)
ste_trk_eco_CELLS        := $(ste_trk_CELLS)
ste_trk_eco_EXTRA_LEFS   := $(ste_trk_EXTRA_LEFS)
ste_trk_eco_EXTRA_LIBS   := $(ste_trk_EXTRA_LIBS)

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The reference of the ECO's equivalence and the source of its new gates
$(BUILD)/ste_trk_eco/1_synth.v: $(ECO_TREE)/applied $(call eco_stamp,$(ste_trk_SDC) tools/synth.tcl scripts/cell_mix.py \
    $(ste_trk_EXTRA_LIBS))
	$(call synthesize,ste_trk_eco,$(BUILD)/synth/ste_trk_eco,$@)
	python3 scripts/cell_mix.py --netlist $@ --top ste_trk --budget $(ste_trk_eco_CELLS) \
	  > $(BUILD)/synth/ste_trk_eco/cell_mix.txt || (cat $(BUILD)/synth/ste_trk_eco/cell_mix.txt; exit 1)
	cat $(BUILD)/synth/ste_trk_eco/cell_mix.txt

synth-ste_trk_eco: $(BUILD)/ste_trk_eco/1_synth.v

.PHONY: synth-ste_trk_eco

# ------------------------------------------------------------------------------
# Patch of the routed top
# ------------------------------------------------------------------------------

# The frozen flow's routed, repaired top is the start, and its final stage
# fills, checks and writes the ECO's database as it does the top's. The patch
# step also writes the removed cells as the [frozen] exceptions that the
# level's sign-off configuration includes (build/ste_trk_eco/removed.toml).
ECO_START     := $(BUILD)/ste_trk/11_final.odb
ECO_LIBERTY   := $(foreach lib,$(SLOW_CELL_LIBS),$(if $(findstring _RVT_,$(lib)),--liberty $(lib))) \
                 $(foreach lib,$(call macro_libs,$(ste_trk_MACROS)) $(ste_trk_EXTRA_LIBS),--liberty $(lib))
ECO_INPUTS    := $(TOP_ROUTE_INPUTS) flow/top/11_final.tcl

$(BUILD)/ste_trk_eco/patch.json: $(call eco_stamp,$(BUILD)/ste_trk_eco/1_synth.v $(BUILD)/ste_trk/final.v \
    scripts/eco_patch.py scripts/netlist_logic.py)
	mkdir -p $(BUILD)/ste_trk_eco/reports
	python3 scripts/eco_patch.py --patched $(BUILD)/ste_trk_eco/1_synth.v --routed $(BUILD)/ste_trk/final.v \
	  --top ste_trk $(ECO_LIBERTY) --hold scan_en --hold scan_mode --patterns 16384 \
	  --output $@ --tcl $(BUILD)/ste_trk_eco/patch.tcl > $(BUILD)/ste_trk_eco/reports/patch.log || { tail -5 $(BUILD)/ste_trk_eco/reports/patch.log; exit 1; }
	grep -v "^  " $(BUILD)/ste_trk_eco/reports/patch.log
	python3 -c "import json, sys; print('\\n'.join(json.load(open(sys.argv[1]))['points_rebuilt']))" $@ \
	  > $(BUILD)/ste_trk_eco/points.txt
	python3 scripts/eco_patch.py --removed-list $@ > $(BUILD)/ste_trk_eco/removed.toml

# $(1) stage, $(2) script, $(3) inputs beyond the scripts
define eco_stage
$(BUILD)/ste_trk_eco/$(1).odb: $(call eco_stamp,$(2) $(ECO_INPUTS) $(3))
	mkdir -p $(BUILD)/ste_trk_eco/logs $(BUILD)/ste_trk_eco/reports
	LEVEL=ste_trk_eco STAGE=$(1) PREVIOUS=$(4) START_DB=$(ECO_START) ECO_PATCH=$(BUILD)/ste_trk_eco/patch.tcl \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS))" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_EXTRA_LEFS)" \
	TILE_VIEWS=$(TILE_VIEWS) \
	RESULTS=$(BUILD)/ste_trk_eco \
	$$(call layout_stage,$(2),$(BUILD)/ste_trk_eco/logs/$(1).log)
endef

$(eval $(call eco_stage,1_patch,flow/eco/1_patch.tcl,$(ECO_START) $(BUILD)/ste_trk_eco/patch.json,))
$(eval $(call eco_stage,2_final,flow/top/11_final.tcl,$(BUILD)/ste_trk_eco/1_patch.odb,1_patch))

patch-ste_trk_eco: $(BUILD)/ste_trk_eco/patch.json
eco-ste_trk_eco: $(BUILD)/ste_trk_eco/2_final.odb

.PHONY: patch-ste_trk_eco eco-ste_trk_eco

# ------------------------------------------------------------------------------
# GDS, views and pictures of the ECO level
# ------------------------------------------------------------------------------

$(BUILD)/ste_trk_eco/final.gds: $(call eco_stamp,$(BUILD)/ste_trk_eco/2_final.odb $(TILE_GDS) flow/common/merge_gds.py)
	klayout -zz -r flow/common/merge_gds.py \
	  -rd def=$(BUILD)/ste_trk_eco/final.def -rd gds=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(ste_trk_MACROS)) $(abspath $(ste_trk_EXTRA_LEFS))" \
	  -rd cell_gds="$(CELL_GDS) $(abspath $(TILE_GDS))" -rd black_boxes="$(ste_trk_MACROS)" \
	  > $(BUILD)/ste_trk_eco/logs/gds.log 2>&1 || (tail -20 $(BUILD)/ste_trk_eco/logs/gds.log; exit 1)
	tail -1 $(BUILD)/ste_trk_eco/logs/gds.log

gds-ste_trk_eco: $(BUILD)/ste_trk_eco/final.gds

# Views carry the top module's name, ste_trk, as the block that they stand for
ECO_VIEWS := $(BUILD)/ste_trk_eco/views

define eco_view
$(ECO_VIEWS)/ste_trk_$(1).lib: $(call eco_stamp,$(BUILD)/ste_trk_eco/2_final.odb flow/common/write_views.tcl $(TILE_VIEWS)/ste_tile_$(1).lib)
	mkdir -p $(BUILD)/ste_trk_eco/logs $(ECO_VIEWS)
	LEVEL=ste_trk STAGE=views PREVIOUS=2_final VIEW=$(1) SDC_FOR_VIEWS=1 \
	CORNER_CELL_LIBS="$($(2)_CELL_LIBS)" \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS)) $(TILE_VIEWS)/ste_tile_$(1).lib" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_EXTRA_LEFS)" \
	RESULTS=$(BUILD)/ste_trk_eco \
	$$(call layout_stage,flow/common/write_views.tcl,$(BUILD)/ste_trk_eco/logs/views_$(1).log)
endef
$(foreach corner,slow typical fast,$(eval $(call eco_view,$(corner),$(shell echo $(corner) | tr a-z A-Z))))

$(ECO_VIEWS)/ste_trk.lef: $(call eco_stamp,$(BUILD)/ste_trk_eco/2_final.odb flow/common/write_views.tcl)
	mkdir -p $(BUILD)/ste_trk_eco/logs $(ECO_VIEWS)
	LEVEL=ste_trk STAGE=views PREVIOUS=2_final VIEW=abstract SDC_FOR_VIEWS=1 \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS)) $(ste_trk_EXTRA_LIBS)" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_EXTRA_LEFS)" \
	RESULTS=$(BUILD)/ste_trk_eco \
	$(call layout_stage,flow/common/write_views.tcl,$(BUILD)/ste_trk_eco/logs/views_abstract.log)

views-ste_trk_eco: $(ECO_VIEWS)/ste_trk.lef $(foreach corner,slow typical fast,$(ECO_VIEWS)/ste_trk_$(corner).lib)

# Routed picture, and the spine around the patch with the new cells marked
doc/pictures/ste_trk_eco.png: $(call eco_stamp,$(BUILD)/ste_trk_eco/2_final.odb flow/common/routed_picture.tcl)
	PICTURE_DEF=$(BUILD)/ste_trk_eco/final.def PICTURE_PNG=$@ \
	  MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_EXTRA_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/routed_picture.tcl > $(BUILD)/ste_trk_eco/logs/picture.log 2>&1

doc/pictures/ste_trk_eco_patch.png: $(call eco_stamp,$(BUILD)/ste_trk_eco/2_final.odb flow/eco/patch_picture.tcl)
	PICTURE_DEF=$(BUILD)/ste_trk_eco/final.def PICTURE_PNG=$@ PICTURE_START_DEF=$(BUILD)/ste_trk/final.def \
	  MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_EXTRA_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash -threads $(THREADS) flow/eco/patch_picture.tcl \
	  > $(BUILD)/ste_trk_eco/logs/patch_picture.log 2>&1

.PHONY: gds-ste_trk_eco views-ste_trk_eco

# ------------------------------------------------------------------------------
# Changed paths before and after the patch
# ------------------------------------------------------------------------------

# Worst setup (SS) and hold (FF) slack at the register inputs that the patch
# rebuilt, on the frozen top and on the ECO level, in each mode
ECO_MODES := func trk_off shift

# $(1) level, $(2) database stage, $(3) mode
define changed_paths
$(BUILD)/ste_trk_eco/reports/changed_$(1)_$(3).txt: $(call eco_stamp,$(BUILD)/$(1)/$(2).odb $(BUILD)/ste_trk_eco/patch.json \
    scripts/changed_paths.tcl)
	mkdir -p $(BUILD)/ste_trk_eco/logs $(BUILD)/ste_trk_eco/reports
	LEVEL=$(1) STAGE=paths RESULTS=$(BUILD)/$(1) SIGNOFF_MODE=$(3) \
	PATHS_DB=$(BUILD)/$(1)/$(2).odb PATHS_SPEF=$(BUILD)/$(1)/final.spef PATHS_POINTS=$(BUILD)/ste_trk_eco/points.txt \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS))" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_EXTRA_LEFS)" \
	TILE_VIEWS=$(TILE_VIEWS) \
	$$(call layout_check,scripts/changed_paths.tcl,$(BUILD)/ste_trk_eco/logs/changed_$(1)_$(3).log)
	grep "^CHANGED PATHS" $(BUILD)/ste_trk_eco/logs/changed_$(1)_$(3).log > $$@
endef
$(foreach mode,$(ECO_MODES),$(eval $(call changed_paths,ste_trk,11_final,$(mode))))
$(foreach mode,$(ECO_MODES),$(eval $(call changed_paths,ste_trk_eco,2_final,$(mode))))

changed-paths-ste_trk_eco: $(foreach level,ste_trk ste_trk_eco,$(foreach mode,$(ECO_MODES),$(BUILD)/ste_trk_eco/reports/changed_$(level)_$(mode).txt))
	@for file in $^; do echo "$$(basename $$file .txt): $$(sed 's/^CHANGED PATHS //' $$file)"; done

.PHONY: changed-paths-ste_trk_eco

# ==============================================================================
# Hand-off, own checks and equivalence of the ECO level
# ==============================================================================
# The rules of the hand-off views and of the own checks stand with those of
# the other levels (handoff.mk, checks.mk, hierarchy.mk) and read these.

# Database of the ECO stage's last step, which the views are written from
ste_trk_eco_VIEWS_STAGE ?= 2_final

# Equivalence of the ECO's final netlist with the patched RTL, as a check of
# its own while working; the sign-off run's equivalence is the one that
# counts. Fill, decap and tap cells have no outputs and drop out.
equivalence-ste_trk_eco: $(ECO_TREE)/applied $(BUILD)/ste_trk_eco/1_synth.v
	$(call prove_equivalence,ste_trk_eco,$(BUILD)/ste_trk_eco/final.v,$(BUILD)/synth/ste_trk_eco)

.PHONY: equivalence-ste_trk_eco
