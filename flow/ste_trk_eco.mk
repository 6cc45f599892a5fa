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

.PHONY: eco-tree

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
