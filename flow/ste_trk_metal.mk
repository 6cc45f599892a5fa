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

# The layout stage on ste_trk_spare's routed base layers follows here
