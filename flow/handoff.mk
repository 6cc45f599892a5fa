# ==============================================================================
# handoff.mk : hand-off views of each level beside its LEF and Liberty
# ==============================================================================

ste_tile_MODES       := func shift
ste_trk_MODES        := func trk_off shift
ste_trk_eco_MODES    := $(ste_trk_MODES)
ste_tile_spare_MODES := $(ste_tile_MODES)
ste_trk_spare_MODES  := $(ste_trk_MODES)

# Every file of a level's hand-off carries the name of the block that it
# stands for, its top module: the ECO level's are named ste_trk, as its LEF
# and Liberty views are, and it keeps the top's power intent.

# Constraints of level $(1) in mode $(2)
define mode_sdc_rule
$(BUILD)/$(1)/views/$(call level_top,$(1))_$(2).sdc: $(call stamp,$(BUILD)/$(1)/$($(1)_VIEWS_STAGE).odb $($(1)_SDC) flow/handoff/mode_sdc.tcl)
	mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/views
	LEVEL=$(call level_top,$(1)) STAGE=views PREVIOUS=$($(1)_VIEWS_STAGE) SIGNOFF_MODE=$(2) \
	SDC_FILES="$($(1)_SDC)" \
	MACRO_LIBS="$(call macro_libs,$($(1)_MACROS)) $($(1)_EXTRA_LIBS)" \
	MACRO_LEFS="$(call macro_lefs,$($(1)_MACROS)) $($(1)_EXTRA_LEFS)" \
	RESULTS=$(BUILD)/$(1) \
	$$(call layout_stage,flow/handoff/mode_sdc.tcl,$(BUILD)/$(1)/logs/sdc_$(2).log)
endef

# $(1) level, $(2) its top module
define handoff_rules
$(BUILD)/$(1)/views/$(2).gds: $(BUILD)/$(1)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(BUILD)/$(1)/views/$(2).v: $(BUILD)/$(1)/$($(1)_VIEWS_STAGE).odb
	mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.v $$@

# The kit has one set of extraction rules, so the three corners' files hold
# the same parasitics
$(BUILD)/$(1)/views/$(2)_%.spef: $(BUILD)/$(1)/$($(1)_VIEWS_STAGE).odb
	mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.spef $$@

$(BUILD)/$(1)/views/$(2).upf: upf/$(2).upf
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach mode,$($(1)_MODES),$(eval $(call mode_sdc_rule,$(1),$(mode))))

handoff-$(1): views-$(1) $(BUILD)/$(1)/views/$(2).gds $(BUILD)/$(1)/views/$(2).v $(BUILD)/$(1)/views/$(2).upf \
    $(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$(2)_$(corner).spef) \
    $(foreach mode,$($(1)_MODES),$(BUILD)/$(1)/views/$(2)_$(mode).sdc)
	ls -l $(BUILD)/$(1)/views

.PHONY: handoff-$(1)
endef

$(foreach level,$(LEVELS) ste_trk_eco ste_trk_lp ste_tile_spare ste_trk_spare,$(eval $(call handoff_rules,$(level),$(call level_top,$(level)))))

handoff: handoff-ste_tile handoff-ste_trk

.PHONY: handoff
