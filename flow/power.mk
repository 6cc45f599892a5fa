# ==============================================================================
# power.mk : power breakdown and SRAM clock-gate shares
# ==============================================================================

.PHONY: breakdown-ste_tile breakdown-ste_tile_lp breakdown-ste_trk_eco gate-shares-ste_tile_lp \
        read-path-ste_tile_spare read-path-ste_tile_1100 read-path-ste_tile_w256

# Runs are read from the build named by POWER_BUILD, which can be the clean
# build of an earlier release, and the gates' run before from POWER_OLD_BUILD
POWER_BUILD     ?= $(BUILD)
POWER_OLD_BUILD ?= $(POWER_BUILD)
POWER_REPORTS   := $(BUILD)/power

# The flavours share their pin directions, so the RVT views serve them all
power_libs = $(foreach lib,$(filter %_RVT_TT_nldm_211120.lib.gz %_RVT_TT_nldm_220122.lib.gz %_RVT_TT_nldm_220123.lib,$(TYPICAL_CELL_LIBS)) $(1),--liberty $(lib))

# $(1) level, $(2) tile or block, $(3) top module, $(4) more options
define power_breakdown
	@mkdir -p $(POWER_REPORTS)
	set -o pipefail; python3 scripts/power_breakdown.py --level $(2) --top $(3) \
	  --run $(POWER_BUILD)/signoff/$(1) --netlist $(POWER_BUILD)/$(1)/final.v \
	  --clock clk_core --clock clk_ring --rst $(POWER_REPORTS)/$(1).rst $(4) \
	  | tee $(POWER_REPORTS)/$(1).txt
endef

breakdown-ste_tile:
	$(call power_breakdown,ste_tile,tile,ste_tile,$(call power_libs,$(call macro_libs,$(ste_tile_MACROS))) \
	  --estimates-from signoff/ste_tile.toml)

breakdown-ste_tile_lp:
	$(call power_breakdown,ste_tile_lp,tile,ste_tile,$(call power_libs,$(call macro_libs,$(ste_tile_MACROS))) \
	  --estimates-from signoff/ste_tile_lp.toml)

# Each tile counts at its own level's sign-off power
breakdown-ste_trk_eco:
	$(call power_breakdown,ste_trk_eco,block,ste_trk,$(call power_libs,$(call macro_libs,$(ste_trk_MACROS)) \
	  $(POWER_BUILD)/ste_tile/views/ste_tile_slow.lib) \
	  --estimate-report ste_tile=$(POWER_BUILD)/signoff/ste_tile/report.json)

gate-shares-ste_tile_lp:
	@mkdir -p $(POWER_REPORTS)
	set -o pipefail; python3 scripts/gate_shares.py --new $(POWER_BUILD)/signoff/ste_tile_lp --old $(POWER_OLD_BUILD)/signoff/ste_tile \
	  $(foreach lib,$(call macro_libs,$(ste_tile_MACROS)),--liberty $(lib)) \
	  --rst $(POWER_REPORTS)/gate_shares.rst | tee $(POWER_REPORTS)/gate_shares.txt

# ------------------------------------------------------------------------------
# Bank read path at the peak workload
# ------------------------------------------------------------------------------

# Dynamic power of each tile's bank read path over its whole sign-off run's
# window, and the extra power at a read in every cycle from the share of
# bank-cycles that its rates check measures. The peak configurations in
# signoff/peak add it to the bank macros. Seen to fail on a power table cut
# short.
READ_PATH_LEVELS := ste_tile_spare ste_tile_1100 ste_tile_w256

# $(1) level
define read_path
	@mkdir -p $(POWER_REPORTS)
	set -o pipefail; python3 scripts/read_path_power.py --top ste_tile --run $(POWER_BUILD)/signoff/$(1) \
	  --netlist $(POWER_BUILD)/$(1)/final.v $(call power_libs,$(call macro_libs,$($(1)_MACROS))) \
	  --rates $(CHECKS)/$(1)/rates.txt --estimates-from signoff/$(1).toml | tee $(POWER_REPORTS)/$(1)_read_path.txt
endef

$(foreach level,$(READ_PATH_LEVELS),$(eval read-path-$(level): rates-$(level) ; $$(call read_path,$(level))))
