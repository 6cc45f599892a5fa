# ==============================================================================
# handoff.mk : hand-off views of each level beside its LEF and Liberty
# ==============================================================================

ste_tile_MODES    := func shift
ste_trk_MODES     := func trk_off shift
ste_trk_eco_MODES := $(ste_trk_MODES)

# The ECO stage leaves a SPEF of each corner, the other levels one for all.
# The ECO level keeps the top's power intent.
ste_trk_eco_HANDOFF_SPEF := final_CORNER.spef
ste_trk_eco_UPF          := upf/ste_trk.upf

# Constraints of level $(1) in mode $(2)
define mode_sdc_rule
$(BUILD)/$(1)/views/$(1)_$(2).sdc: $(call stamp,$(BUILD)/$(1)/$($(1)_VIEWS_STAGE).odb $($(1)_SDC) flow/handoff/mode_sdc.tcl)
	mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/views
	LEVEL=$(1) STAGE=views PREVIOUS=$($(1)_VIEWS_STAGE) SIGNOFF_MODE=$(2) \
	SDC_FILES="$($(1)_SDC)" \
	MACRO_LIBS="$(call macro_libs,$($(1)_MACROS)) $($(1)_EXTRA_LIBS)" \
	MACRO_LEFS="$(call macro_lefs,$($(1)_MACROS)) $($(1)_EXTRA_LEFS)" \
	RESULTS=$(BUILD)/$(1) \
	$$(call layout_stage,flow/handoff/mode_sdc.tcl,$(BUILD)/$(1)/logs/sdc_$(2).log)
endef

# $(1) level
define handoff_rules
$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/$($(1)_VIEWS_STAGE).odb
	mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.v $$@

# The kit has one set of extraction rules, so the three corners' files hold
# the same parasitics
$(BUILD)/$(1)/views/$(1)_%.spef: $(BUILD)/$(1)/$($(1)_VIEWS_STAGE).odb
	mkdir -p $$(@D)
	cp $(BUILD)/$(1)/$(subst CORNER,$$*,$(or $($(1)_HANDOFF_SPEF),final.spef)) $$@

$(BUILD)/$(1)/views/$(1).upf: $(or $($(1)_UPF),upf/$(1).upf)
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach mode,$($(1)_MODES),$(eval $(call mode_sdc_rule,$(1),$(mode))))

handoff-$(1): views-$(1) $(BUILD)/$(1)/views/$(1).gds $(BUILD)/$(1)/views/$(1).v $(BUILD)/$(1)/views/$(1).upf \
    $(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$(1)_$(corner).spef) \
    $(foreach mode,$($(1)_MODES),$(BUILD)/$(1)/views/$(1)_$(mode).sdc)
	ls -l $(BUILD)/$(1)/views

.PHONY: handoff-$(1)
endef

$(foreach level,$(LEVELS) ste_trk_eco,$(eval $(call handoff_rules,$(level))))

handoff: handoff-ste_tile handoff-ste_trk

.PHONY: handoff
