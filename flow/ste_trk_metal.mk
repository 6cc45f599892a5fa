# ==============================================================================
# ste_trk_metal.mk : change 3, the metal-only function change of the block
# ==============================================================================

metal_stamp = $(foreach file,$(1),$(BUILD)/stamps/$(file).sum)

# ------------------------------------------------------------------------------
# Patched tree
# ------------------------------------------------------------------------------

# Release 1.2's tree with the patches of eco/metal applied on top, in name
# order, in a copy of its own
METAL_TREE    := $(BUILD)/metal/tree
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))

$(METAL_TREE)/applied: $(LP_TREE)/applied $(call metal_stamp,$(METAL_PATCHES))
	rm -rf $(METAL_TREE)
	mkdir -p $(METAL_TREE)
	cp -r $(addprefix $(LP_TREE)/,$(ECO_COPIED)) $(METAL_TREE)/
	for patch in $(METAL_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -d $(METAL_TREE) -p1 --batch --forward --silent --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

metal-tree: $(METAL_TREE)/applied

# The vectors are generated, so the patched model must pass its self-test and
# write the tree's vectors again exactly
metal-vectors: $(METAL_TREE)/applied
	python3 $(METAL_TREE)/model/test_model.py
	rm -rf $(BUILD)/metal/vectors
	python3 $(METAL_TREE)/model/gen_vectors.py --out $(BUILD)/metal/vectors
	diff -r -q $(BUILD)/metal/vectors $(METAL_TREE)/tests/cases

.PHONY: metal-tree metal-vectors

# ------------------------------------------------------------------------------
# Level settings
# ------------------------------------------------------------------------------

ste_trk_metal_TOP          := ste_trk
ste_trk_metal_RTL           = $(call design_files,designs/ste_trk_metal.json)
ste_trk_metal_PARAMETERS   := $(ste_trk_PARAMETERS)
ste_trk_metal_BLACKBOXES   := $(ste_trk_BLACKBOXES)
ste_trk_metal_KEEP_MODULES := $(ste_trk_KEEP_MODULES)
ste_trk_metal_MACROS       := $(ste_trk_MACROS)
ste_trk_metal_SDC          := $(ste_trk_SDC)
ste_trk_metal_CELLS        := $(ste_trk_CELLS)
ste_trk_metal_MODES        := func trk_off shift

# The spare tile's views stand in for the low-power tile's
METAL_TILE_VIEWS ?= $(BUILD)/ste_tile_spare/views
ste_trk_metal_EXTRA_LEFS := $(METAL_TILE_VIEWS)/ste_tile.lef
ste_trk_metal_EXTRA_LIBS := $(METAL_TILE_VIEWS)/ste_tile_slow.lib

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The tile is a black box, so this is the top with the new clear rule; it is
# the reference of the metal level's equivalence
$(BUILD)/ste_trk_metal/1_synth.v: $(METAL_TREE)/applied $(call metal_stamp,$(ste_trk_SDC) tools/synth.tcl scripts/cell_mix.py \
    $(ste_trk_metal_EXTRA_LIBS))
	$(call synthesize,ste_trk_metal,$(BUILD)/synth/ste_trk_metal,$@)
	python3 scripts/cell_mix.py --netlist $@ --top ste_trk --budget $(ste_trk_metal_CELLS) \
	  > $(BUILD)/synth/ste_trk_metal/cell_mix.txt || (cat $(BUILD)/synth/ste_trk_metal/cell_mix.txt; exit 1)
	cat $(BUILD)/synth/ste_trk_metal/cell_mix.txt

synth-ste_trk_metal: $(BUILD)/ste_trk_metal/1_synth.v

.PHONY: synth-ste_trk_metal

# ------------------------------------------------------------------------------
# Metal-only ECO stage
# ------------------------------------------------------------------------------

# The spare block's final layout is the start. The patch finder of change 1
# gives the changed points and the patched cone, and the spare mapping turns
# its gates into connections of the spares that stand in the layout.
METAL_START    := $(BUILD)/ste_trk_spare
METAL_START_DB := $(METAL_START)/$(ste_trk_spare_VIEWS_STAGE).odb
METAL_SPARES   := $(METAL_START)/reports/spares.csv

# The start's netlist, DEF and spare list come with its final database, so
# that a parallel build waits for it
$(METAL_START)/final.v $(METAL_START)/final.def $(METAL_SPARES): $(METAL_START_DB) ;
METAL_LIBERTY  := $(foreach lib,$(SLOW_CELL_LIBS),$(if $(findstring _RVT_,$(lib)),--liberty $(lib))) \
                  $(foreach lib,$(call macro_libs,$(ste_trk_MACROS)) $(ste_trk_metal_EXTRA_LIBS),--liberty $(lib))

# Both flags differ from release 1.2's only at an accepted start with a flag
# or an error set, which 16,384 random patterns never reached; 131,072 find
# both points, on each of two seeds, and the power request's point as well
METAL_PATTERNS := 131072
METAL_FINDER    = python3 scripts/eco_patch.py --patched $(BUILD)/ste_trk_metal/1_synth.v --top ste_trk \
                  $(METAL_LIBERTY) --hold scan_en --hold scan_mode --patterns $(METAL_PATTERNS) --prefix patch
METAL_MAPPING   = python3 scripts/spare_map.py --patched $(BUILD)/ste_trk_metal/1_synth.v --top ste_trk \
                  $(METAL_LIBERTY) --hold scan_en --hold scan_mode --patterns $(METAL_PATTERNS) \
                  --spares $(METAL_SPARES) --def $(METAL_START)/final.def --routed $(METAL_START)/final.v

# Changed points and the patched cone, as the finder copies it
$(BUILD)/ste_trk_metal/found.json: $(call metal_stamp,$(BUILD)/ste_trk_metal/1_synth.v $(METAL_START)/final.v \
    scripts/eco_patch.py scripts/netlist_logic.py)
	mkdir -p $(BUILD)/ste_trk_metal/reports
	$(METAL_FINDER) --routed $(METAL_START)/final.v --output $@ --tcl $(BUILD)/ste_trk_metal/found.tcl \
	  > $(BUILD)/ste_trk_metal/reports/found.log || { tail -5 $(BUILD)/ste_trk_metal/reports/found.log; exit 1; }
	grep -v "^  " $(BUILD)/ste_trk_metal/reports/found.log

# The cone mapped onto free spares: connections alone, the spares used and
# the gates freed, for the reach check
$(BUILD)/ste_trk_metal/patch.json: $(call metal_stamp,$(BUILD)/ste_trk_metal/found.json $(METAL_START)/final.v \
    $(METAL_START)/final.def $(METAL_SPARES) scripts/spare_map.py scripts/eco_patch.py scripts/netlist_logic.py)
	$(METAL_MAPPING) --patch $(BUILD)/ste_trk_metal/found.json --output $@ --tcl $(BUILD)/ste_trk_metal/patch.tcl \
	  --used $(BUILD)/ste_trk_metal/spares_used.txt --freed $(BUILD)/ste_trk_metal/spares_freed.txt \
	  > $(BUILD)/ste_trk_metal/reports/spare_map.log || { tail -5 $(BUILD)/ste_trk_metal/reports/spare_map.log; exit 1; }
	cat $(BUILD)/ste_trk_metal/reports/spare_map.log
	python3 -c "import json, sys; print('\\n'.join(json.load(open(sys.argv[1]))['points_rebuilt']))" $@ \
	  > $(BUILD)/ste_trk_metal/points.txt

# A register has no spare, so a patch that copies one must stop the mapping.
# The finder's patch with the first changed register copied into it is that
# patch; the target passes only if the mapping refuses it.
METAL_REFUSAL := $(BUILD)/ste_trk_metal/refusal

spare-map-refusal: $(BUILD)/ste_trk_metal/found.json $(METAL_SPARES)
	mkdir -p $(METAL_REFUSAL)
	python3 -c "import json, sys; patch = json.load(open(sys.argv[1])); \
	  patch['cells_added'].append({'name': 'patch_register', 'master': 'DFFHQNx1_ASAP7_75t_R', \
	  'pins': {'D': patch['cells_added'][0]['pins']['Y'], 'CLK': 'clk_core', 'QN': 'patch_register_out'}, 'source': None}); \
	  json.dump(patch, open(sys.argv[2], 'w'), indent=1)" $(BUILD)/ste_trk_metal/found.json $(METAL_REFUSAL)/unsupported.json
	if $(METAL_MAPPING) --patch $(METAL_REFUSAL)/unsupported.json --output $(METAL_REFUSAL)/patch.json \
	  --tcl $(METAL_REFUSAL)/patch.tcl --used $(METAL_REFUSAL)/spares_used.txt --freed $(METAL_REFUSAL)/spares_freed.txt \
	  > $(METAL_REFUSAL)/spare_map.log; then \
	  echo "REFUSAL FAIL: the mapping took a patch with a register"; exit 1; fi
	grep "^SPARE MAP FAIL" $(METAL_REFUSAL)/spare_map.log
	@echo "REFUSAL PASS: the mapping stops on a patch that needs a cell no spare offers"

.PHONY: spare-map-refusal

# Layout: the patch on the start's database, then the final database with the
# start's fill kept
METAL_INPUTS := flow/top/settings.tcl flow/top/corners.tcl flow/top/clock_trunk.tcl $(ste_trk_SDC) \
                $(wildcard flow/common/*.tcl) $(ste_trk_metal_EXTRA_LEFS) \
                $(foreach corner,slow typical fast,$(METAL_TILE_VIEWS)/ste_tile_$(corner).lib)

# $(1) stage, $(2) script, $(3) inputs beyond the scripts, $(4) stage before
define metal_stage
$(BUILD)/ste_trk_metal/$(1).odb: $(call metal_stamp,$(2) $(METAL_INPUTS) $(3))
	mkdir -p $(BUILD)/ste_trk_metal/logs $(BUILD)/ste_trk_metal/reports
	LEVEL=ste_trk STAGE=$(1) PREVIOUS=$(4) START_DB=$(METAL_START_DB) METAL_PATCH=$(BUILD)/ste_trk_metal/patch.tcl \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS))" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_metal_EXTRA_LEFS)" \
	TILE_VIEWS=$(METAL_TILE_VIEWS) \
	RESULTS=$(BUILD)/ste_trk_metal \
	$$(call layout_stage,$(2),$(BUILD)/ste_trk_metal/logs/$(1).log)
endef

$(eval $(call metal_stage,1_patch,flow/metal/1_patch.tcl,$(METAL_START_DB) $(BUILD)/ste_trk_metal/patch.json,))
$(eval $(call metal_stage,2_final,flow/metal/2_final.tcl,$(BUILD)/ste_trk_metal/1_patch.odb,1_patch))

patch-ste_trk_metal: $(BUILD)/ste_trk_metal/patch.json
eco-ste_trk_metal: $(BUILD)/ste_trk_metal/2_final.odb

.PHONY: patch-ste_trk_metal eco-ste_trk_metal

# The finder's own patch adds and removes cells, so the layout stage must stop
# on it before it changes a wire
metal-stage-refusal: $(BUILD)/ste_trk_metal/found.json $(METAL_START_DB)
	mkdir -p $(METAL_REFUSAL)
	if LEVEL=ste_trk STAGE=refusal START_DB=$(METAL_START_DB) METAL_PATCH=$(BUILD)/ste_trk_metal/found.tcl \
	  SDC_FILES="$(ste_trk_SDC)" MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS))" \
	  MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_metal_EXTRA_LEFS)" TILE_VIEWS=$(METAL_TILE_VIEWS) \
	  RESULTS=$(METAL_REFUSAL) $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) flow/metal/1_patch.tcl \
	  > $(METAL_REFUSAL)/stage.log 2>&1; then \
	  echo "REFUSAL FAIL: the layout stage took the finder's patch"; exit 1; fi
	grep "^Error: the patch lists" $(METAL_REFUSAL)/stage.log
	@echo "REFUSAL PASS: the layout stage stops on a patch that adds or removes cells"

.PHONY: metal-stage-refusal

# ------------------------------------------------------------------------------
# GDS, views and hand-off of the metal level
# ------------------------------------------------------------------------------

ste_trk_metal_VIEWS_STAGE := 2_final
METAL_TILE_GDS := $(BUILD)/ste_tile_spare/final.gds

# Merged with the spare tile's GDS
$(BUILD)/ste_trk_metal/final.gds: $(call metal_stamp,$(BUILD)/ste_trk_metal/2_final.odb $(METAL_TILE_GDS) flow/common/merge_gds.py)
	klayout -zz -r flow/common/merge_gds.py \
	  -rd def=$(BUILD)/ste_trk_metal/final.def -rd gds=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(ste_trk_MACROS)) $(abspath $(ste_trk_metal_EXTRA_LEFS))" \
	  -rd cell_gds="$(CELL_GDS) $(abspath $(METAL_TILE_GDS))" -rd black_boxes="$(ste_trk_MACROS)" \
	  > $(BUILD)/ste_trk_metal/logs/gds.log 2>&1 || (tail -20 $(BUILD)/ste_trk_metal/logs/gds.log; exit 1)
	tail -1 $(BUILD)/ste_trk_metal/logs/gds.log

gds-ste_trk_metal: $(BUILD)/ste_trk_metal/final.gds

# Views carry the top module's name, ste_trk, as the block that they stand for
METAL_VIEWS := $(BUILD)/ste_trk_metal/views

define metal_view
$(METAL_VIEWS)/ste_trk_$(1).lib: $(call metal_stamp,$(BUILD)/ste_trk_metal/2_final.odb flow/common/write_views.tcl $(METAL_TILE_VIEWS)/ste_tile_$(1).lib)
	mkdir -p $(BUILD)/ste_trk_metal/logs $(METAL_VIEWS)
	LEVEL=ste_trk STAGE=views PREVIOUS=2_final VIEW=$(1) SDC_FOR_VIEWS=1 \
	CORNER_CELL_LIBS="$($(2)_CELL_LIBS)" \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS)) $(METAL_TILE_VIEWS)/ste_tile_$(1).lib" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_metal_EXTRA_LEFS)" \
	RESULTS=$(BUILD)/ste_trk_metal \
	$$(call layout_stage,flow/common/write_views.tcl,$(BUILD)/ste_trk_metal/logs/views_$(1).log)
endef
$(foreach corner,slow typical fast,$(eval $(call metal_view,$(corner),$(shell echo $(corner) | tr a-z A-Z))))

$(METAL_VIEWS)/ste_trk.lef: $(call metal_stamp,$(BUILD)/ste_trk_metal/2_final.odb flow/common/write_views.tcl)
	mkdir -p $(BUILD)/ste_trk_metal/logs $(METAL_VIEWS)
	LEVEL=ste_trk STAGE=views PREVIOUS=2_final VIEW=abstract SDC_FOR_VIEWS=1 \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS)) $(ste_trk_metal_EXTRA_LIBS)" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_metal_EXTRA_LEFS)" \
	RESULTS=$(BUILD)/ste_trk_metal \
	$(call layout_stage,flow/common/write_views.tcl,$(BUILD)/ste_trk_metal/logs/views_abstract.log)

views-ste_trk_metal: $(METAL_VIEWS)/ste_trk.lef $(foreach corner,slow typical fast,$(METAL_VIEWS)/ste_trk_$(corner).lib)

.PHONY: gds-ste_trk_metal views-ste_trk_metal

# ------------------------------------------------------------------------------
# Timing of the change
# ------------------------------------------------------------------------------

# Worst setup (SS) and hold (FF) slack at the rebuilt register inputs, on the
# start and on the metal level, in each mode
# $(1) level, $(2) database, $(3) parasitics, $(4) mode
define metal_paths
$(BUILD)/ste_trk_metal/reports/changed_$(1)_$(4).txt: $(call metal_stamp,$(2) $(BUILD)/ste_trk_metal/patch.json scripts/changed_paths.tcl)
	mkdir -p $(BUILD)/ste_trk_metal/logs $(BUILD)/ste_trk_metal/reports
	LEVEL=ste_trk STAGE=paths RESULTS=$(BUILD)/ste_trk_metal SIGNOFF_MODE=$(4) \
	PATHS_DB=$(2) PATHS_SPEF=$(3) PATHS_POINTS=$(BUILD)/ste_trk_metal/points.txt \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS))" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_metal_EXTRA_LEFS)" \
	TILE_VIEWS=$(METAL_TILE_VIEWS) \
	$$(call layout_check,scripts/changed_paths.tcl,$(BUILD)/ste_trk_metal/logs/changed_$(1)_$(4).log)
	grep "^CHANGED PATHS" $(BUILD)/ste_trk_metal/logs/changed_$(1)_$(4).log > $$@
endef
$(foreach mode,$(ste_trk_metal_MODES),$(eval $(call metal_paths,ste_trk_spare,$(METAL_START_DB),$(METAL_START)/final.spef,$(mode))))
$(foreach mode,$(ste_trk_metal_MODES),$(eval $(call metal_paths,ste_trk_metal,$(BUILD)/ste_trk_metal/2_final.odb,$(BUILD)/ste_trk_metal/final.spef,$(mode))))

changed-paths-ste_trk_metal: $(foreach level,ste_trk_spare ste_trk_metal,$(foreach mode,$(ste_trk_metal_MODES),$(BUILD)/ste_trk_metal/reports/changed_$(level)_$(mode).txt))
	@for file in $^; do echo "$$(basename $$file .txt): $$(sed 's/^CHANGED PATHS //' $$file)"; done

# Every spare used: master, origin, the net it drives and its worst slack in
# each mode
define spare_slack
$(BUILD)/ste_trk_metal/reports/spare_slack_$(1).txt: $(call metal_stamp,$(BUILD)/ste_trk_metal/2_final.odb scripts/spare_slack.tcl)
	mkdir -p $(BUILD)/ste_trk_metal/logs $(BUILD)/ste_trk_metal/reports
	LEVEL=ste_trk STAGE=paths RESULTS=$(BUILD)/ste_trk_metal SIGNOFF_MODE=$(1) \
	PATHS_DB=$(BUILD)/ste_trk_metal/2_final.odb PATHS_SPEF=$(BUILD)/ste_trk_metal/final.spef \
	METAL_PATCH=$(BUILD)/ste_trk_metal/patch.tcl \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS))" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_metal_EXTRA_LEFS)" \
	TILE_VIEWS=$(METAL_TILE_VIEWS) \
	$$(call layout_check,scripts/spare_slack.tcl,$(BUILD)/ste_trk_metal/logs/spare_slack_$(1).log)
	grep "^SPARE " $(BUILD)/ste_trk_metal/logs/spare_slack_$(1).log | sed 's/^SPARE //' > $$@
endef
$(foreach mode,$(ste_trk_metal_MODES),$(eval $(call spare_slack,$(mode))))

$(BUILD)/ste_trk_metal/reports/spares_used.rpt: $(foreach mode,$(ste_trk_metal_MODES),$(BUILD)/ste_trk_metal/reports/spare_slack_$(mode).txt)
	( echo "mode instance master x_um y_um net setup_ss_ps hold_ff_ps"; cat $^ ) | column -t > $@

spares-ste_trk_metal: $(BUILD)/ste_trk_metal/reports/spares_used.rpt
	cat $<

.PHONY: changed-paths-ste_trk_metal spares-ste_trk_metal

# Equivalence of the metal level's final netlist with the patched RTL, as a
# check of its own while working; the sign-off run's equivalence is the one
# that counts
equivalence-ste_trk_metal: $(METAL_TREE)/applied $(BUILD)/ste_trk_metal/1_synth.v
	$(call prove_equivalence,ste_trk_metal,$(BUILD)/ste_trk_metal/final.v,$(BUILD)/synth/ste_trk_metal)

.PHONY: equivalence-ste_trk_metal

# Routed picture, and the dispatcher around the patch with the spares used,
# the gates freed and the patch's nets marked
doc/pictures/ste_trk_metal_patch.png: $(call metal_stamp,$(BUILD)/ste_trk_metal/2_final.odb flow/metal/patch_picture.tcl)
	PICTURE_DEF=$(BUILD)/ste_trk_metal/final.def PICTURE_PNG=$@ METAL_PATCH=$(BUILD)/ste_trk_metal/patch.tcl \
	  MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_metal_EXTRA_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash -threads $(THREADS) flow/metal/patch_picture.tcl \
	  > $(BUILD)/ste_trk_metal/logs/patch_picture.log 2>&1

picture-ste_trk_metal: doc/pictures/ste_trk_metal_patch.png

.PHONY: picture-ste_trk_metal
