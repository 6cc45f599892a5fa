# ==============================================================================
# spare_checks.mk : spare cell reach of the spare levels
# ==============================================================================

.PHONY: reach reach-selftest reach-planted

REACH      := $(BUILD)/checks/reach
REACH_LEFS := $(foreach lef,$(CELL_LEFS),--lef $(lef))

# ------------------------------------------------------------------------------
# Bounds
# ------------------------------------------------------------------------------

# Specification 15.3: the farthest distance from a register to a free site
# that a cluster may take, plus the cluster pitch, rounded up (tile 7.88 +
# 20.93 um, block 5.18 + 40.37 um)
REACH_BOUND_ste_tile_spare := 29
REACH_BOUND_ste_trk_spare  := 46
REACH_BOUND_ste_trk_metal  := $(REACH_BOUND_ste_trk_spare)

# The same rule on the 1.1 GHz layouts, from their spare stages' reports
# (tile 7.61 + 20.91 um, 12,237 um2 of rows over 28 clusters; block 6.53 +
# 41.04 um on the layout with the power request patch, commit 78b3d4b)
REACH_BOUND_ste_tile_1100  := 29
REACH_BOUND_ste_trk_1100   := 48

# The derivative's levels by the same rule, as their spare stages compute
# them on the layouts of commit 61a8771 (tile 30 um, block 42 um)
REACH_BOUND_ste_tile_w256  := 30
REACH_BOUND_ste_trk_w256   := 42

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The metal-only level keeps the spare block's cells in place, so the spare
# block's list holds for it. The spares that its patch uses are exempt, and
# the gates that it leaves without function count as spares.
REACH_DEF_ste_tile_spare    ?= $(BUILD)/ste_tile_spare/final.def
REACH_SPARES_ste_tile_spare ?= $(BUILD)/ste_tile_spare/reports/spares.csv
REACH_DEF_ste_trk_spare     ?= $(BUILD)/ste_trk_spare/final.def
REACH_SPARES_ste_trk_spare  ?= $(BUILD)/ste_trk_spare/reports/spares.csv
REACH_DEF_ste_trk_metal     ?= $(BUILD)/ste_trk_metal/final.def
REACH_SPARES_ste_trk_metal  ?= $(REACH_SPARES_ste_trk_spare)
REACH_USED_ste_trk_metal    ?= $(BUILD)/ste_trk_metal/spares_used.txt
REACH_FREED_ste_trk_metal   ?= $(BUILD)/ste_trk_metal/spares_freed.txt
REACH_DEF_ste_tile_1100     ?= $(BUILD)/ste_tile_1100/final.def
REACH_SPARES_ste_tile_1100  ?= $(BUILD)/ste_tile_1100/reports/spares.csv
REACH_DEF_ste_trk_1100      ?= $(BUILD)/ste_trk_1100/final.def
REACH_SPARES_ste_trk_1100   ?= $(BUILD)/ste_trk_1100/reports/spares.csv
REACH_DEF_ste_tile_w256     ?= $(BUILD)/ste_tile_w256/final.def
REACH_SPARES_ste_tile_w256  ?= $(BUILD)/ste_tile_w256/reports/spares.csv
REACH_DEF_ste_trk_w256      ?= $(BUILD)/ste_trk_w256/final.def
REACH_SPARES_ste_trk_w256   ?= $(BUILD)/ste_trk_w256/reports/spares.csv

REACH_OUT_ste_tile_spare ?= $(REACH)/ste_tile_spare
REACH_OUT_ste_trk_spare  ?= $(REACH)/ste_trk_spare
REACH_OUT_ste_trk_metal  ?= $(REACH)/ste_trk_metal
REACH_OUT_ste_tile_1100  ?= $(REACH)/ste_tile_1100
REACH_OUT_ste_trk_1100   ?= $(REACH)/ste_trk_1100
REACH_OUT_ste_tile_w256  ?= $(REACH)/ste_tile_w256
REACH_OUT_ste_trk_w256   ?= $(REACH)/ste_trk_w256

reach_inputs = $(REACH_DEF_$(1)) $(REACH_SPARES_$(1)) $(REACH_USED_$(1)) $(REACH_FREED_$(1))
reach_lists  = $(if $(REACH_USED_$(1)),--used $(REACH_USED_$(1))) $(if $(REACH_FREED_$(1)),--freed $(REACH_FREED_$(1)))

# $(1) level, $(2) DEF, $(3) spare list, $(4) report
define reach_run
python3 scripts/spare_reach.py --level $(1) --def $(2) --spares $(3) --bound $(REACH_BOUND_$(1)) \
	  $(call reach_lists,$(1)) $(REACH_LEFS) > $(4)
endef

# ------------------------------------------------------------------------------
# Reach of each level
# ------------------------------------------------------------------------------

# $(1) level
define reach_rules
reach-$(1):
	@for file in $(call reach_inputs,$(1)); do \
	  test -f $$$$file || { echo "REACH FAIL $(1): no $$$$file"; exit 1; }; done
	@mkdir -p $(REACH_OUT_$(1))
	@$(call reach_run,$(1),$(REACH_DEF_$(1)),$(REACH_SPARES_$(1)),$(REACH_OUT_$(1))/reach.rpt); \
	  status=$$$$?; cat $(REACH_OUT_$(1))/reach.rpt; exit $$$$status

# The check on the level's layout, then on a copy without the cluster whose
# loss leaves a register farthest from the spares, and on a copy with one
# spare input taken off its tie net: it must pass on the first and fail on
# the others, each for that reason
reach-selftest-$(1):
	@for file in $(call reach_inputs,$(1)); do \
	  test -f $$$$file || { echo "REACH SELFTEST FAIL $(1): no $$$$file"; exit 1; }; done
	@mkdir -p $(REACH_OUT_$(1))/cluster_removed $(REACH_OUT_$(1))/tie_cut
	@$(call reach_run,$(1),$(REACH_DEF_$(1)),$(REACH_SPARES_$(1)),$(REACH_OUT_$(1))/reach.rpt) || \
	  { cat $(REACH_OUT_$(1))/reach.rpt; echo "REACH SELFTEST FAIL $(1): the layout itself fails"; exit 1; }
	@grep "^REACH PASS" $(REACH_OUT_$(1))/reach.rpt
	@python3 scripts/spare_def_edit.py remove-cluster --def $(REACH_DEF_$(1)) --spares $(REACH_SPARES_$(1)) \
	  $(call reach_lists,$(1)) $(REACH_LEFS) \
	  --out-def $(REACH_OUT_$(1))/cluster_removed/final.def --out-spares $(REACH_OUT_$(1))/cluster_removed/spares.csv
	@if $(call reach_run,$(1),$(REACH_OUT_$(1))/cluster_removed/final.def,$(REACH_OUT_$(1))/cluster_removed/spares.csv,$(REACH_OUT_$(1))/cluster_removed/reach.rpt); then \
	  cat $(REACH_OUT_$(1))/cluster_removed/reach.rpt; \
	  echo "REACH SELFTEST FAIL $(1): the copy without a cluster passes"; exit 1; fi
	@grep -q "^fault (reach)" $(REACH_OUT_$(1))/cluster_removed/reach.rpt || \
	  { cat $(REACH_OUT_$(1))/cluster_removed/reach.rpt; echo "REACH SELFTEST FAIL $(1): the copy without a cluster fails, but not on reach"; exit 1; }
	@grep -A1 "^fault (reach)" $(REACH_OUT_$(1))/cluster_removed/reach.rpt; grep "^REACH FAIL" $(REACH_OUT_$(1))/cluster_removed/reach.rpt
	@python3 scripts/spare_def_edit.py cut-tie --def $(REACH_DEF_$(1)) --spares $(REACH_SPARES_$(1)) \
	  $(call reach_lists,$(1)) $(REACH_LEFS) \
	  --out-def $(REACH_OUT_$(1))/tie_cut/final.def --out-spares $(REACH_OUT_$(1))/tie_cut/spares.csv
	@if $(call reach_run,$(1),$(REACH_OUT_$(1))/tie_cut/final.def,$(REACH_OUT_$(1))/tie_cut/spares.csv,$(REACH_OUT_$(1))/tie_cut/reach.rpt); then \
	  cat $(REACH_OUT_$(1))/tie_cut/reach.rpt; \
	  echo "REACH SELFTEST FAIL $(1): the copy with a cut tie passes"; exit 1; fi
	@grep -q "^fault (untied)" $(REACH_OUT_$(1))/tie_cut/reach.rpt || \
	  { cat $(REACH_OUT_$(1))/tie_cut/reach.rpt; echo "REACH SELFTEST FAIL $(1): the copy with a cut tie fails, but not on the tie"; exit 1; }
	@grep -A1 "^fault (untied)" $(REACH_OUT_$(1))/tie_cut/reach.rpt; grep "^REACH FAIL" $(REACH_OUT_$(1))/tie_cut/reach.rpt
	@echo "REACH SELFTEST PASS $(1): the layout passes, the copy without a cluster and the copy with a cut tie fail"

.PHONY: reach-$(1) reach-selftest-$(1)
endef

REACH_LEVELS := ste_tile_spare ste_trk_spare ste_trk_metal ste_tile_1100 ste_trk_1100 ste_tile_w256 ste_trk_w256

$(foreach level,$(REACH_LEVELS),$(eval $(call reach_rules,$(level))))

# A rebuilt layout can change its free sites and cluster count, so each
# 1.1 GHz and derivative level's reach checks first hold the bound above to the one that its
# spare stage derived by the same rule, and stop when they differ or the
# stage's report has none. Seen to fail: the block rebuilt with 31 clusters
# (46 um) against the 47 um of its first layout with 30.
REACH_STAGE_REPORT_ste_tile_1100 ?= $(BUILD)/ste_tile_1100/reports/1_spares.rpt
REACH_STAGE_REPORT_ste_trk_1100  ?= $(BUILD)/ste_trk_1100/reports/1_spares.rpt
REACH_STAGE_REPORT_ste_tile_w256 ?= $(BUILD)/ste_tile_w256/reports/1_spares.rpt
REACH_STAGE_REPORT_ste_trk_w256  ?= $(BUILD)/ste_trk_w256/reports/1_spares.rpt

define reach_bound_rule
reach-bound-$(1):
	@derived=$$$$(sed -n 's/^Reach bound *\([0-9.]*\) um$$$$/\1/p' $(REACH_STAGE_REPORT_$(1)) 2>/dev/null); \
	  if [ -z "$$$$derived" ]; then echo "REACH FAIL $(1): no reach bound in $(REACH_STAGE_REPORT_$(1))"; exit 1; \
	  elif [ "$$$$derived" != "$(REACH_BOUND_$(1))" ]; then \
	    echo "REACH FAIL $(1): the spare stage derives $$$$derived um, REACH_BOUND_$(1) is $(REACH_BOUND_$(1)) um"; exit 1; \
	  else echo "reach bound $(1): $$$$derived um, as its spare stage derives it"; fi

reach-$(1) reach-selftest-$(1): reach-bound-$(1)

.PHONY: reach-bound-$(1)
endef

$(foreach level,ste_tile_1100 ste_trk_1100 ste_tile_w256 ste_trk_w256,$(eval $(call reach_bound_rule,$(level))))

reach: $(addprefix reach-,$(REACH_LEVELS))

reach-selftest: $(addprefix reach-selftest-,$(REACH_LEVELS))

# ------------------------------------------------------------------------------
# Planted clusters on the low-power tile
# ------------------------------------------------------------------------------

# Before a spare layout exists, the tile's self-test runs on a copy of the
# low-power tile's routed DEF with a grid of clusters put in place of fill
# cells. Their sites are not legalized, which the check does not judge.
# On a 4 by 4 grid it passes (farthest register 44.4 um from a spare), and
# it was seen to fail without cluster 00 (40 registers beyond 60 um, the
# farthest at 67.5 um) and with spare_c00_aoi21_0/A1 cut from its tie net
# (make reach-planted at 7e382b6).
REACH_PLANTED      := $(REACH)/planted
REACH_PLANTED_GRID ?= 4

reach-planted:
	@test -f $(BUILD)/ste_tile_lp/final.def || { echo "REACH FAIL planted: no $(BUILD)/ste_tile_lp/final.def"; exit 1; }
	@mkdir -p $(REACH_PLANTED)
	@python3 scripts/spare_def_edit.py plant --def $(BUILD)/ste_tile_lp/final.def --grid $(REACH_PLANTED_GRID) $(REACH_LEFS) \
	  --out-def $(REACH_PLANTED)/final.def --out-spares $(REACH_PLANTED)/spares.csv
	@$(MAKE) --no-print-directory reach-selftest-ste_tile_spare REACH_OUT_ste_tile_spare=$(REACH_PLANTED) \
	  REACH_DEF_ste_tile_spare=$(REACH_PLANTED)/final.def REACH_SPARES_ste_tile_spare=$(REACH_PLANTED)/spares.csv
