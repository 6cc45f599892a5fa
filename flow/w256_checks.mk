# ==============================================================================
# w256_checks.mk : the derivative's own bench runs
# ==============================================================================

W256_CHECKS := $(BUILD)/checks/w256

# ------------------------------------------------------------------------------
# Release 1.3 tile copy
# ------------------------------------------------------------------------------

# Release 1.3's tile from the metal tree, every module renamed, its macro
# models among them, so that the lockstep bench runs it beside the derivative
# tile whatever macros the derivative's configuration lists
W256_REFERENCE      := $(BUILD)/w256/reference/rel13_ste_tile.sv
W256_REFERENCE_RTL   = $(addprefix $(METAL_TREE)/rtl/,common/clock_gate.sv common/sync_2ff.sv common/sram_256x64.sv \
                         common/sram_64x256.sv models/fakeram_256x64.sv models/fakeram7_64x256.sv) \
                       $(sort $(wildcard $(METAL_TREE)/rtl/tile/*.sv))

$(W256_REFERENCE): scripts/prefix_modules.py $(METAL_TREE)/applied
	@mkdir -p $(@D)
	python3 scripts/prefix_modules.py --prefix rel13_ --out $@ $(W256_REFERENCE_RTL)

w256-reference: $(W256_REFERENCE)

w256-tree: $(W256_REFERENCE)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# $(1) log name, $(2) files, $(3) top, $(4) include folders, $(5) plusargs.
# A run passes on exit 0 with a BENCH PASS line and no BENCH FAIL. The
# lockstep count prints after BENCH PASS, from a final block.
define w256_run
	@mkdir -p $(W256_CHECKS)
	@$(call simulate,$(2),$(3),$(4),$(5),,$(W256_CHECKS)/$(1).log); \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $(W256_CHECKS)/$(1).log || grep -q 'BENCH FAIL' $(W256_CHECKS)/$(1).log; then \
	    grep -m 3 -E 'Error|error|BENCH FAIL|LOCKSTEP|TABLE|E5 |MUTANT' $(W256_CHECKS)/$(1).log; \
	    echo "W256 FAIL $(1)"; exit 1; \
	  fi; echo "W256 PASS $(1)"
endef

# Derivative tile RTL
W256_TILE_RTL = $(sort $(wildcard $(W256_TREE)/rtl/common/*.sv)) $(sort $(wildcard $(W256_TREE)/rtl/tile/*.sv)) \
                $(sort $(wildcard $(W256_TREE)/rtl/models/*.sv))

W256_LOCKSTEP_FILES = $(MODEL_FILES) $(MODEL_COPIES) $(W256_TILE_RTL) tb/ste_tile_tb.sv tb/w256/ste_tile_w256_lockstep.sv $(W256_REFERENCE)

# Lockstep: every run of the tile bench with release 1.3's tile beside it
W256_TILE_RUNS           := workload jitter edges fit errors backpressure reset ring jitter_seed7 errors_seed3
W256_ARGS_jitter_seed7   := +test=jitter +seed=7
W256_ARGS_errors_seed3   := +test=errors +seed=3

w256_args = $(or $(W256_ARGS_$(1)),+test=$(1))

define w256_lockstep_rule
w256-lockstep-$(1): $(MODEL_COPIES) $(W256_TREE)/applied $(W256_REFERENCE)
	$$(call w256_run,lockstep_$(1),$$(W256_LOCKSTEP_FILES),ste_tile_tb,tests/cases,$(call w256_args,$(1)))

w256-lockstep: w256-lockstep-$(1)
endef

$(foreach run,$(W256_TILE_RUNS),$(eval $(call w256_lockstep_rule,$(run))))

.PHONY: w256-reference w256-lockstep $(addprefix w256-lockstep-,$(W256_TILE_RUNS))

# ------------------------------------------------------------------------------
# Position table wrapper
# ------------------------------------------------------------------------------

# The derivative's wrapper alone against the bench's word model. W256_TABLES
# names another copy of the wrapper, such as a faulty one in the build folder.
W256_TABLES      ?= $(W256_TREE)/rtl/top/position_tables.sv
W256_TABLE_FILES  = $(MODEL_FILES) $(MODEL_COPIES) $(W256_TABLES) $(W256_TREE)/rtl/top/table_entry_select.sv $(sort $(wildcard $(W256_TREE)/rtl/common/*.sv)) \
                    $(sort $(wildcard $(W256_TREE)/rtl/models/*.sv)) tb/w256/position_tables_tb.sv
W256_TABLE_RUNS  := next_row row_pair reset seed_dispatch random random_seed2
W256_ARGS_random_seed2 := +test=random +seed=2
W256_TABLE_LOG   ?= tables

define w256_table_rule
w256-tables-$(1): $(MODEL_COPIES) $(W256_TREE)/applied
	$$(call w256_run,$(W256_TABLE_LOG)_$(1),$$(W256_TABLE_FILES),position_tables_tb,,$(call w256_args,$(1)))

w256-tables: w256-tables-$(1)
endef

$(foreach run,$(W256_TABLE_RUNS),$(eval $(call w256_table_rule,$(run))))

.PHONY: w256-tables $(addprefix w256-tables-,$(W256_TABLE_RUNS))

# ------------------------------------------------------------------------------
# Fully dispatched volume
# ------------------------------------------------------------------------------

# The block bench's models from the tree, on the derivative's block and on
# release 1.3's
W256_BLOCK_HELPERS = $(addprefix $(1)/tb/,trk_axi_memory.sv trk_load_checker.sv trk_ring_driver.sv trk_regulator.sv \
                       trk_beam_checker.sv)
w256_block_rtl     = $(sort $(wildcard $(1)/rtl/common/*.sv)) $(sort $(wildcard $(1)/rtl/tile/*.sv)) \
                     $(sort $(wildcard $(1)/rtl/top/*.sv)) $(sort $(wildcard $(1)/rtl/models/*.sv))

w256-full-volume: $(MODEL_COPIES) $(W256_TREE)/applied
	$(call w256_run,full_volume,$(MODEL_FILES) $(MODEL_COPIES) $(call w256_block_rtl,$(W256_TREE)) \
	  $(call W256_BLOCK_HELPERS,$(W256_TREE)) tb/w256/ste_trk_full_volume_tb.sv,ste_trk_full_volume_tb,$(W256_TREE)/tests/cases,+test=full_volume)

w256-full-volume-rel13: $(MODEL_COPIES) $(METAL_TREE)/applied
	$(call w256_run,full_volume_rel13,$(MODEL_FILES) $(MODEL_COPIES) $(call w256_block_rtl,$(METAL_TREE)) \
	  $(call W256_BLOCK_HELPERS,$(METAL_TREE)) tb/w256/ste_trk_full_volume_tb.sv,ste_trk_full_volume_tb,$(METAL_TREE)/tests/cases,+test=full_volume +cases=$(METAL_TREE)/tests/cases)

.PHONY: w256-full-volume w256-full-volume-rel13
