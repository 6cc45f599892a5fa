# ==============================================================================
# checks.mk : scan, unknown-state, clamp, power intent and SRAM pin checks
# ==============================================================================

include tools/simulation.mk

CHECKS := $(BUILD)/checks

.PHONY: checks checks-ste_trk_eco checks-ste_tile_lp checks-ste_trk_lp \
        checks-ste_tile_spare checks-ste_trk_spare checks-ste_trk_metal checks-ste_tile_1100 checks-ste_trk_1100 \
        checks-ste_tile_w256 checks-ste_trk_w256 \
        scan-ste_tile scan-ste_trk scan-ste_trk_eco scan-ste_tile_lp scan-ste_trk_lp \
        scan-ste_tile_spare scan-ste_trk_spare scan-ste_trk_metal scan-ste_tile_1100 scan-ste_trk_1100 \
        scan-ste_tile_w256 scan-ste_trk_w256 \
        xprop-ste_tile xprop-ste_trk xprop-ste_trk_eco xprop-ste_tile_lp xprop-ste_trk_lp \
        xprop-ste_tile_spare xprop-ste_trk_spare xprop-ste_trk_metal xprop-ste_tile_1100 xprop-ste_trk_1100 \
        xprop-ste_tile_w256 xprop-ste_trk_w256 \
        clamp-ste_trk clamp-ste_trk_eco clamp-ste_trk_lp clamp-ste_trk_spare clamp-ste_trk_metal clamp-ste_trk_1100 \
        clamp-ste_trk_w256 \
        upf-ste_trk upf-ste_trk_eco upf-ste_trk_lp upf-ste_trk_spare upf-ste_trk_metal upf-ste_trk_1100 \
        upf-ste_trk_w256 \
        drc-pins-ste_tile drc-pins-ste_trk drc-pins-ste_trk_eco drc-pins-ste_tile_lp drc-pins-ste_trk_lp \
        drc-pins-ste_tile_spare drc-pins-ste_trk_spare drc-pins-ste_trk_metal drc-pins-ste_tile_1100 drc-pins-ste_trk_1100 \
        drc-pins-ste_tile_w256 drc-pins-ste_trk_w256

checks: scan-ste_tile scan-ste_trk xprop-ste_tile xprop-ste_trk clamp-ste_trk upf-ste_trk

checks-ste_trk_eco: scan-ste_trk_eco xprop-ste_trk_eco xprop-netlist-ste_trk_eco clamp-ste_trk_eco upf-ste_trk_eco

checks-ste_tile_lp: scan-ste_tile_lp xprop-ste_tile_lp xprop-netlist-ste_tile_lp

checks-ste_trk_lp: scan-ste_trk_lp xprop-ste_trk_lp xprop-netlist-ste_trk_lp clamp-ste_trk_lp upf-ste_trk_lp

checks-ste_tile_spare: scan-ste_tile_spare xprop-ste_tile_spare xprop-netlist-ste_tile_spare reach-ste_tile_spare

checks-ste_trk_spare: scan-ste_trk_spare xprop-ste_trk_spare xprop-netlist-ste_trk_spare clamp-ste_trk_spare \
                      upf-ste_trk_spare reach-ste_trk_spare

checks-ste_trk_metal: scan-ste_trk_metal xprop-ste_trk_metal xprop-netlist-ste_trk_metal clamp-ste_trk_metal \
                      upf-ste_trk_metal reach-ste_trk_metal

checks-ste_tile_1100: scan-ste_tile_1100 xprop-ste_tile_1100 xprop-netlist-ste_tile_1100 reach-ste_tile_1100 \
                      slvt-share-ste_tile_1100

checks-ste_trk_1100: scan-ste_trk_1100 xprop-ste_trk_1100 xprop-netlist-ste_trk_1100 clamp-ste_trk_1100 \
                     upf-ste_trk_1100 reach-ste_trk_1100 slvt-share-ste_trk_1100

checks-ste_tile_w256: scan-ste_tile_w256 xprop-ste_tile_w256 xprop-netlist-ste_tile_w256 reach-ste_tile_w256 \
                      slvt-share-ste_tile_w256

checks-ste_trk_w256: scan-ste_trk_w256 xprop-ste_trk_w256 xprop-netlist-ste_trk_w256 clamp-ste_trk_w256 \
                     upf-ste_trk_w256 reach-ste_trk_w256 slvt-share-ste_trk_w256

# ------------------------------------------------------------------------------
# Spare, metal-only, 1.1 GHz and derivative levels
# ------------------------------------------------------------------------------

# Their own files name their tops, macros, views and stages, which the rules
# below and those of the level reports and view checks take as this file is
# read, so those files must be read ahead of it. Such a check stops here when
# its level's file was not read.
SPARE_LEVELS       := ste_tile_spare ste_trk_spare ste_trk_metal
GRADE_LEVELS       := ste_tile_1100 ste_trk_1100
W256_LEVELS        := ste_tile_w256 ste_trk_w256
LEVEL_FILE_CHECKS  := checks scan xprop xprop-netlist clamp upf level-report view-ports slvt-share

$(foreach level,$(SPARE_LEVELS) $(GRADE_LEVELS) $(W256_LEVELS),$(if $(and $(filter $(addsuffix -$(level),$(LEVEL_FILE_CHECKS)),$(MAKECMDGOALS)),$(if $($(level)_TOP),,missing)), \
  $(error $(level): its level file was not read ahead of flow/checks.mk)))

# The RTL of the metal-only level and of both 1.1 GHz levels is the copy of
# make metal-tree, and that of the derivative's levels the copy of make
# w256-tree
METAL_TREE_APPLIED := $(BUILD)/metal/tree/applied
W256_TREE_APPLIED  := $(BUILD)/w256/tree/applied

# ------------------------------------------------------------------------------
# Cell views and models
# ------------------------------------------------------------------------------

# The flavours share their functions, so one flavour's Liberty serves them all
CHECK_CELL_LIBS := $(foreach lib,$(TYPICAL_CELL_LIBS),$(if $(findstring _RVT_,$(lib)),$(lib)))
check_libs = $(foreach lib,$(CHECK_CELL_LIBS) $(1),--liberty $(lib))

# The kit's Verilog models exist for RVT only: run-time copies renamed to the
# other flavours stand beside them. Its second flip-flop file repeats cells.
MODEL_DIR    := $(PLATFORM_DIR)/verilog/stdcell
MODEL_FILES  := $(filter-out %/dff.v,$(wildcard $(MODEL_DIR)/*.v))
MODEL_COPIES := $(foreach flavour,L SL,$(addprefix $(CHECKS)/models/$(flavour)_,$(notdir $(MODEL_FILES))))
CELL_MODELS  := $(MODEL_FILES) $(MODEL_COPIES) $(wildcard rtl/models/*.sv)

$(CHECKS)/models/L_%.v: $(MODEL_DIR)/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS)/models/SL_%.v: $(MODEL_DIR)/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Verdict $(1) when file $(2) is missing
require = test -f $(2) || { echo "$(1): no $(2)"; exit 1; }

# ------------------------------------------------------------------------------
# Netlists under check
# ------------------------------------------------------------------------------

# Sign-off checks read each level's routed netlist, and fail when it is
# missing. CHECK_STAGE=placed reads the last placement stage instead, for runs
# that build no route (continuous integration). Any other value stops make.
# The ECO level's checks read its own final netlist, whose top module is the
# top's, with the top's benches. The low-power levels do the same with the
# tile's and the top's benches, and the block's checks take the low-power
# tile's netlist and chains in place of release 1.0's.
# Seen to fail: scan-ste_trk and clamp-ste_trk with the top unrouted (no
# final.v), CHECK_STAGE=routed, and scan-ste_tile on a copy of the routed
# tile with one scan input tied low (chain trace, 2 faults).
CHECK_STAGE ?= final
check_netlist = $(strip \
  $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/$(1)/final.v, \
  $(if $(filter placed,$(CHECK_STAGE)),$(BUILD)/$(1)/$(lastword $($(1)_STAGES)).v, \
  $(error CHECK_STAGE is '$(CHECK_STAGE)', not final or placed))))

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

# Each chain is traced from its scan input to its scan output with scan_en and
# scan_mode at 1, which gives its length and polarity, and a pattern longer
# than the longest chain is shifted through all chains at once. At the top a
# stand-in tile holds the traced tile's chains. The routed netlists also hold
# fill, decap and tap cells, which have no pins: the trace passes over them,
# and the kit's empty models (renamed for each flavour) stand for them in the
# simulation.
SCAN_NETLIST_ste_tile       ?= $(call check_netlist,ste_tile)
SCAN_NETLIST_ste_trk        ?= $(call check_netlist,ste_trk)
SCAN_NETLIST_ste_trk_eco    ?= $(call check_netlist,ste_trk_eco)
SCAN_NETLIST_ste_tile_lp    ?= $(call check_netlist,ste_tile_lp)
SCAN_NETLIST_ste_trk_lp     ?= $(call check_netlist,ste_trk_lp)
SCAN_NETLIST_ste_tile_spare ?= $(call check_netlist,ste_tile_spare)
SCAN_NETLIST_ste_trk_spare  ?= $(call check_netlist,ste_trk_spare)
SCAN_NETLIST_ste_trk_metal  ?= $(call check_netlist,ste_trk_metal)
SCAN_NETLIST_ste_tile_1100  ?= $(call check_netlist,ste_tile_1100)
SCAN_NETLIST_ste_trk_1100   ?= $(call check_netlist,ste_trk_1100)
SCAN_NETLIST_ste_tile_w256  ?= $(call check_netlist,ste_tile_w256)
SCAN_NETLIST_ste_trk_w256   ?= $(call check_netlist,ste_trk_w256)
SCAN_BENCH                  := tb/checks/scan_shift_check.sv

# $(1) level, $(2) Liberty views of its macros and blocks, $(3) more trace
# options, $(4) more simulation files, $(5) more plusargs
define scan_check
	@$(call require,SCAN FAIL $(1),$(SCAN_NETLIST_$(1)))
	@mkdir -p $(CHECKS)/$(1)
	@python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST_$(1)) --top $(call level_top,$(1)) $(call check_libs,$(2)) $(3) \
	  --table $(CHECKS)/$(1)/chains.txt --hex $(CHECKS)/$(1)/chains.hex > $(CHECKS)/$(1)/scan_trace.log; \
	  status=$$?; grep -v PASS $(CHECKS)/$(1)/scan_trace.log; \
	  if [ $$status -ne 0 ]; then echo "SCAN FAIL $(1): chain trace"; exit 1; fi
	@$(call simulate,$(CELL_MODELS) $(SCAN_NETLIST_$(1)) $(4) $(SCAN_BENCH) tb/checks/$(call level_top,$(1))_scan_tb.sv,$(call level_top,$(1))_scan_tb,,+chains=$(CHECKS)/$(1)/chains.hex $(5),,$(CHECKS)/$(1)/scan_shift.log); \
	  status=$$?; grep -v "PASS\|^compared" $(CHECKS)/$(1)/scan_shift.log | head -20; \
	  trace=$$(grep -h "SCAN TRACE PASS" $(CHECKS)/$(1)/scan_trace.log | sed 's/.*: //'); \
	  shift=$$(grep -h "SCAN SHIFT PASS" $(CHECKS)/$(1)/scan_shift.log | sed 's/.*: //'); \
	  if [ $$status -eq 0 ] && [ -n "$$shift" ]; then \
	    echo "SCAN PASS $(1): $$trace; $$shift"; \
	  else echo "SCAN FAIL $(1): shift simulation"; exit 1; fi
endef

scan-ste_tile: $(MODEL_COPIES)
	$(call scan_check,ste_tile,$(call macro_libs,$(ste_tile_MACROS)),,,)

scan-ste_tile_lp: $(MODEL_COPIES)
	$(call scan_check,ste_tile_lp,$(call macro_libs,$(ste_tile_lp_MACROS)),,,)

# Spare cells are no flops, and their tied inputs and open outputs lie on no
# chain, so the trace passes over them
scan-ste_tile_spare: $(MODEL_COPIES)
	$(call scan_check,ste_tile_spare,$(call macro_libs,$(ste_tile_spare_MACROS)),,,)

scan-ste_tile_1100: $(MODEL_COPIES)
	$(call scan_check,ste_tile_1100,$(call macro_libs,$(ste_tile_1100_MACROS)),,,)

scan-ste_tile_w256: $(MODEL_COPIES)
	$(call scan_check,ste_tile_w256,$(call macro_libs,$(ste_tile_w256_MACROS)),,,)

# The top and its ECO and low-power levels: a stand-in tile holds the chains
# of the tile level $(2) as traced
define top_scan_rule
scan-$(1): scan-$(2) $(MODEL_COPIES)
	$$(call scan_check,$(1),$(call macro_libs,$($(1)_MACROS)) $($(1)_EXTRA_LIBS),\
	  --block ste_tile=$(CHECKS)/$(2)/chains.txt,tb/checks/ste_tile_scan_stub.sv,\
	  +tile_chains=$(CHECKS)/$(2)/chains.hex)
endef

$(foreach level,ste_trk ste_trk_eco,$(eval $(call top_scan_rule,$(level),ste_tile)))
$(eval $(call top_scan_rule,ste_trk_lp,ste_tile_lp))
$(foreach level,ste_trk_spare ste_trk_metal,$(eval $(call top_scan_rule,$(level),ste_tile_spare)))
$(eval $(call top_scan_rule,ste_trk_1100,ste_tile_1100))
$(eval $(call top_scan_rule,ste_trk_w256,ste_tile_w256))

# ------------------------------------------------------------------------------
# Control outputs known after reset, in the RTL and the final netlists
# ------------------------------------------------------------------------------

# The ECO level's RTL is the patched copy, which make eco-tree writes, and
# the low-power levels' is the copy of make lp-tree. The spare levels keep
# the low-power levels' function, and the metal-only level's RTL is the copy
# of make metal-tree, as is that of both 1.1 GHz levels. The derivative's
# levels read the copy of make w256-tree.
XPROP_RTL_ste_tile       ?= $(ste_tile_RTL)
XPROP_RTL_ste_trk        ?= $(ste_trk_RTL)
XPROP_RTL_ste_trk_eco    ?= $(ste_trk_eco_RTL)
XPROP_RTL_ste_tile_lp    ?= $(ste_tile_lp_RTL)
XPROP_RTL_ste_trk_lp     ?= $(ste_trk_lp_RTL)
XPROP_RTL_ste_tile_spare ?= $(ste_tile_lp_RTL)
XPROP_RTL_ste_trk_spare  ?= $(ste_trk_lp_RTL)
XPROP_RTL_ste_trk_metal  ?= $(ste_trk_metal_RTL)
XPROP_RTL_ste_tile_1100  ?= $(ste_tile_1100_RTL)
XPROP_RTL_ste_trk_1100   ?= $(ste_trk_1100_RTL)
XPROP_RTL_ste_tile_w256  ?= $(ste_tile_w256_RTL)
XPROP_RTL_ste_trk_w256   ?= $(ste_trk_w256_RTL)
XPROP_BENCH_FILES_ste_tile       :=
XPROP_BENCH_FILES_ste_trk        := tb/checks/check_ring_driver.sv tb/checks/check_axi_responder.sv
XPROP_BENCH_FILES_ste_trk_eco    := $(XPROP_BENCH_FILES_ste_trk)
XPROP_BENCH_FILES_ste_tile_lp    := $(XPROP_BENCH_FILES_ste_tile)
XPROP_BENCH_FILES_ste_trk_lp     := $(XPROP_BENCH_FILES_ste_trk)
XPROP_BENCH_FILES_ste_tile_spare := $(XPROP_BENCH_FILES_ste_tile)
XPROP_BENCH_FILES_ste_trk_spare  := $(XPROP_BENCH_FILES_ste_trk)
XPROP_BENCH_FILES_ste_trk_metal  := $(XPROP_BENCH_FILES_ste_trk)
XPROP_BENCH_FILES_ste_tile_1100  := $(XPROP_BENCH_FILES_ste_tile)
XPROP_BENCH_FILES_ste_trk_1100   := $(XPROP_BENCH_FILES_ste_trk)
XPROP_BENCH_FILES_ste_tile_w256  := $(XPROP_BENCH_FILES_ste_tile)
XPROP_BENCH_FILES_ste_trk_w256   := $(XPROP_BENCH_FILES_ste_trk)

# $(1) level, $(2) design files, $(3) log, $(4) what they are
define xprop_check
	@mkdir -p $(dir $(3))
	@$(call simulate,$(CELL_MODELS) $(2) $(XPROP_BENCH_FILES_$(1)) tb/checks/$(call level_top,$(1))_xprop_tb.sv,$(call level_top,$(1))_xprop_tb,,,,$(3)); \
	  status=$$?; grep -v "PASS" $(3) | grep -v "warning" | head -20; \
	  if [ $$status -eq 0 ] && grep -q "XPROP PASS" $(3); then \
	    echo "XPROP PASS $(1) $(4): $$(grep -h "XPROP PASS" $(3) | sed 's/.*: //')"; \
	  else echo "XPROP FAIL $(1) $(4): see $(3)"; exit 1; fi
endef

xprop-ste_tile: $(MODEL_COPIES)
	$(call xprop_check,ste_tile,$(XPROP_RTL_ste_tile),$(CHECKS)/ste_tile/xprop.log,RTL)

xprop-ste_trk: $(MODEL_COPIES)
	$(call xprop_check,ste_trk,$(XPROP_RTL_ste_trk),$(CHECKS)/ste_trk/xprop.log,RTL)

# The same bench on the final netlists: the top's, with the routed tile's
# netlist in every copy and the SRAM models. The registers start unknown, as
# in the RTL run. Only the scan outputs are left out. The low-power block
# takes the low-power tile's netlist; the low-power tile's own run has the
# tile bench on its netlist alone.
# Seen to fail: the routed top with its scan outputs judged (151,416 cycles
# with an unknown control, all on scan_out), and each level's netlist missing.
XPROP_NETLIST_ste_trk        ?= $(call check_netlist,ste_trk)
XPROP_NETLIST_ste_trk_eco    ?= $(call check_netlist,ste_trk_eco)
XPROP_NETLIST_ste_tile_lp    ?= $(call check_netlist,ste_tile_lp)
XPROP_NETLIST_ste_trk_lp     ?= $(call check_netlist,ste_trk_lp)
XPROP_NETLIST_ste_tile_spare ?= $(call check_netlist,ste_tile_spare)
XPROP_NETLIST_ste_trk_spare  ?= $(call check_netlist,ste_trk_spare)
XPROP_NETLIST_ste_trk_metal  ?= $(call check_netlist,ste_trk_metal)
XPROP_NETLIST_ste_tile_1100  ?= $(call check_netlist,ste_tile_1100)
XPROP_NETLIST_ste_trk_1100   ?= $(call check_netlist,ste_trk_1100)
XPROP_NETLIST_ste_tile_w256  ?= $(call check_netlist,ste_tile_w256)
XPROP_NETLIST_ste_trk_w256   ?= $(call check_netlist,ste_trk_w256)
XPROP_TILE_NETLIST           ?= $(call check_netlist,ste_tile)
XPROP_LP_TILE_NETLIST        ?= $(call check_netlist,ste_tile_lp)
XPROP_SPARE_TILE_NETLIST     ?= $(call check_netlist,ste_tile_spare)
XPROP_GRADE_TILE_NETLIST     ?= $(call check_netlist,ste_tile_1100)
XPROP_W256_TILE_NETLIST      ?= $(call check_netlist,ste_tile_w256)

# $(1) level, $(2) tile netlist in every copy
define xprop_netlist_rule
xprop-netlist-$(1): $(MODEL_COPIES)
	@$$(call require,XPROP FAIL $(1),$(XPROP_NETLIST_$(1)))
	@$$(call require,XPROP FAIL $(1),$(2))
	$$(call xprop_check,$(1),$(XPROP_NETLIST_$(1)) $(2) tb/checks/ste_trk_xprop_netlist.sv,\
	  $(CHECKS)/$(1)/xprop_netlist.log,netlist $(XPROP_NETLIST_$(1)))

.PHONY: xprop-netlist-$(1)
endef

$(foreach level,ste_trk ste_trk_eco,$(eval $(call xprop_netlist_rule,$(level),$(XPROP_TILE_NETLIST))))
$(eval $(call xprop_netlist_rule,ste_trk_lp,$(XPROP_LP_TILE_NETLIST)))
$(foreach level,ste_trk_spare ste_trk_metal,$(eval $(call xprop_netlist_rule,$(level),$(XPROP_SPARE_TILE_NETLIST))))
$(eval $(call xprop_netlist_rule,ste_trk_1100,$(XPROP_GRADE_TILE_NETLIST)))
$(eval $(call xprop_netlist_rule,ste_trk_w256,$(XPROP_W256_TILE_NETLIST)))

# The tile's bench on the low-power tile's netlist alone, with a time limit,
# since an unknown node_ready would hold the bench's wait forever. The spare
# tile's run is the same; its spare cells' outputs follow their tie cells.
# Seen to fail: the netlist with its scan outputs judged (8,735 cycles with
# an unknown control, all on scan_out), a copy with the reset input's buffer
# tied high (node_ready, rdreq_valid and res_valid unknown from 81 ns, no end
# within 100 us), and the netlist missing.
define tile_xprop_netlist_rule
xprop-netlist-$(1): $(MODEL_COPIES)
	@$$(call require,XPROP FAIL $(1),$(XPROP_NETLIST_$(1)))
	$$(call xprop_check,$(1),$(XPROP_NETLIST_$(1)) tb/checks/ste_tile_xprop_netlist.sv,\
	  $(CHECKS)/$(1)/xprop_netlist.log,netlist $(XPROP_NETLIST_$(1)))

.PHONY: xprop-netlist-$(1)
endef

$(foreach level,ste_tile_lp ste_tile_spare ste_tile_1100 ste_tile_w256,$(eval $(call tile_xprop_netlist_rule,$(level))))

# The patched files are listed only once the copy exists, so a missing copy
# fails here instead of simulating an empty file list
xprop-ste_trk_eco: $(MODEL_COPIES) $(ECO_TREE)/applied
	@$(call require,XPROP FAIL ste_trk_eco,$(or $(firstword $(XPROP_RTL_ste_trk_eco)),$(ECO_TREE)/rtl))
	$(call xprop_check,ste_trk_eco,$(XPROP_RTL_ste_trk_eco),$(CHECKS)/ste_trk_eco/xprop.log,patched RTL)

define lp_xprop_rule
xprop-$(1): $(MODEL_COPIES) $(LP_TREE)/applied
	@$$(call require,XPROP FAIL $(1),$$(or $$(firstword $$(XPROP_RTL_$(1))),$(LP_TREE)/rtl))
	$$(call xprop_check,$(1),$$(XPROP_RTL_$(1)),$(CHECKS)/$(1)/xprop.log,patched RTL)
endef

$(foreach level,ste_tile_lp ste_trk_lp ste_tile_spare ste_trk_spare,$(eval $(call lp_xprop_rule,$(level))))

define metal_xprop_rule
xprop-$(1): $(MODEL_COPIES) $(METAL_TREE_APPLIED)
	@$$(call require,XPROP FAIL $(1),$$(or $$(firstword $$(XPROP_RTL_$(1))),$(dir $(METAL_TREE_APPLIED))rtl))
	$$(call xprop_check,$(1),$$(XPROP_RTL_$(1)),$(CHECKS)/$(1)/xprop.log,patched RTL)
endef

$(foreach level,ste_trk_metal $(GRADE_LEVELS),$(eval $(call metal_xprop_rule,$(level))))

define w256_xprop_rule
xprop-$(1): $(MODEL_COPIES) $(W256_TREE_APPLIED)
	@$$(call require,XPROP FAIL $(1),$$(or $$(firstword $$(XPROP_RTL_$(1))),$(dir $(W256_TREE_APPLIED))rtl))
	$$(call xprop_check,$(1),$$(XPROP_RTL_$(1)),$(CHECKS)/$(1)/xprop.log,patched RTL)
endef

$(foreach level,$(W256_LEVELS),$(eval $(call w256_xprop_rule,$(level))))

# ------------------------------------------------------------------------------
# Clamps of the top netlist with every tile output unknown
# ------------------------------------------------------------------------------

# The top's flip-flops start from known states (all zeros, all ones, two
# random seeds) and its macros hold random words, so the unpowered tiles are
# the only unknown source. From an unknown start the registers without reset
# would stay unknown whatever the clamps do.
CLAMP_NETLIST_ste_trk       ?= $(call check_netlist,ste_trk)
CLAMP_NETLIST_ste_trk_eco   ?= $(call check_netlist,ste_trk_eco)
CLAMP_NETLIST_ste_trk_lp    ?= $(call check_netlist,ste_trk_lp)
CLAMP_NETLIST_ste_trk_spare ?= $(call check_netlist,ste_trk_spare)
CLAMP_NETLIST_ste_trk_metal ?= $(call check_netlist,ste_trk_metal)
CLAMP_NETLIST_ste_trk_1100  ?= $(call check_netlist,ste_trk_1100)
CLAMP_NETLIST_ste_trk_w256  ?= $(call check_netlist,ste_trk_w256)
CLAMP_STARTS  ?= zeros ones 1 2
CLAMP_FILES   := tb/checks/ste_tile_unknown_stub.sv tb/checks/check_ring_driver.sv \
                 tb/checks/check_axi_responder.sv tb/checks/ste_trk_clamp_tb.sv

# $(1) level: the top, its ECO level, the low-power block, the spare and
# metal-only blocks, the 1.1 GHz block or the derivative's. Only flip-flops
# are probed, and a spare cell's output follows its tie cell, so spares never
# read as unknown. Every SRAM master of the level has its array and read
# data filled.
define clamp_rule
clamp-$(1): $(MODEL_COPIES)
	@$$(call require,CLAMP FAIL $(1),$(CLAMP_NETLIST_$(1)))
	@mkdir -p $(CHECKS)/$(1)/clamp
	@python3 scripts/flop_probes.py --netlist $(CLAMP_NETLIST_$(1)) --top $(call level_top,$(1)) \
	  $(call check_libs,$(call macro_libs,$($(1)_MACROS)) $($(1)_EXTRA_LIBS)) \
	  $(foreach macro,$($(1)_MACROS),--macro $(macro)=memory,rd_out) --output $(CHECKS)/$(1)/clamp/flop_probes.svh \
	  > $(CHECKS)/$(1)/clamp/probes.log || { cat $(CHECKS)/$(1)/clamp/probes.log; exit 1; }
	@failed=0; \
	for state in $(CLAMP_STARTS); do \
	  log=$(CHECKS)/$(1)/clamp/start_$$$$state.log; \
	  $$(call simulate,$(CELL_MODELS) $(CLAMP_NETLIST_$(1)) $(CLAMP_FILES),ste_trk_clamp_tb,$(CHECKS)/$(1)/clamp,,$$$$state,$$$$log); \
	  status=$$$$?; \
	  if [ $$$$status -eq 0 ] && grep -q "CLAMP PASS" $$$$log; then \
	    echo "start $$$$state: $$$$(grep -h 'CLAMP PASS' $$$$log | sed 's/.*: //')"; \
	  else \
	    failed=$$$$((failed + 1)); \
	    echo "start $$$$state: $$$$(grep -h 'CLAMP FAIL' $$$$log | sed 's/.*: //' | head -1)"; \
	    { grep -m1 "flip-flops unknown" $$$$log; grep "^unknown flop" $$$$log | awk '!seen[$$$$0]++' | head -3; \
	      grep -m1 "unknown block output" $$$$log; grep "^status\|read back\|error" $$$$log | head -4; } | sed 's/^/  /'; \
	  fi; \
	done; \
	if [ $$$$failed -eq 0 ]; then echo "CLAMP PASS $(1): $(words $(CLAMP_STARTS)) start states, $(CLAMP_NETLIST_$(1))"; \
	else echo "CLAMP FAIL $(1): $$$$failed of $(words $(CLAMP_STARTS)) start states, $(CLAMP_NETLIST_$(1))"; exit 1; fi
endef

$(foreach level,ste_trk ste_trk_eco ste_trk_lp ste_trk_spare ste_trk_metal ste_trk_1100 ste_trk_w256,$(eval $(call clamp_rule,$(level))))

# ------------------------------------------------------------------------------
# Power intent against the netlist and layout
# ------------------------------------------------------------------------------

UPF_FILE     ?= upf/ste_trk.upf
UPF_EXAMPLES ?= 3
UPF_NETLIST_ste_trk       ?= $(call check_netlist,ste_trk)
UPF_NETLIST_ste_trk_eco   ?= $(call check_netlist,ste_trk_eco)
UPF_NETLIST_ste_trk_lp    ?= $(call check_netlist,ste_trk_lp)
UPF_NETLIST_ste_trk_spare ?= $(call check_netlist,ste_trk_spare)
UPF_NETLIST_ste_trk_metal ?= $(call check_netlist,ste_trk_metal)
UPF_NETLIST_ste_trk_1100  ?= $(call check_netlist,ste_trk_1100)
UPF_NETLIST_ste_trk_w256  ?= $(call check_netlist,ste_trk_w256)
UPF_DEF_ste_trk           ?= $(basename $(UPF_NETLIST_ste_trk)).def
UPF_DEF_ste_trk_eco       ?= $(basename $(UPF_NETLIST_ste_trk_eco)).def
UPF_DEF_ste_trk_lp        ?= $(basename $(UPF_NETLIST_ste_trk_lp)).def
UPF_DEF_ste_trk_spare     ?= $(basename $(UPF_NETLIST_ste_trk_spare)).def
UPF_DEF_ste_trk_metal     ?= $(basename $(UPF_NETLIST_ste_trk_metal)).def
UPF_DEF_ste_trk_1100      ?= $(basename $(UPF_NETLIST_ste_trk_1100)).def
UPF_DEF_ste_trk_w256      ?= $(basename $(UPF_NETLIST_ste_trk_w256)).def
UPF_TREE_ste_trk_eco      := $(ECO_TREE)/applied
UPF_TREE_ste_trk_lp       := $(LP_TREE)/applied
UPF_TREE_ste_trk_spare    := $(LP_TREE)/applied
UPF_TREE_ste_trk_metal    := $(METAL_TREE_APPLIED)
UPF_TREE_ste_trk_1100     := $(METAL_TREE_APPLIED)
UPF_TREE_ste_trk_w256     := $(W256_TREE_APPLIED)
UPF_RTL_ste_trk_spare     ?= $(ste_trk_lp_RTL)

# The isolation signals name RTL ports, which the flat netlist has lost: the
# elaborated RTL leads each one to its register. The tile stays a black box,
# and the clock gate cell is read from its Liberty view. The RTL of the ECO,
# low-power, metal-only, 1.1 GHz and derivative levels is their patched
# copy, and the spare block has the low-power block's. Spare cells are on the top's supply
# like every other cell of it, and their inputs load no tile output.
define upf_rule
$(CHECKS)/$(1)/rtl.json: $(or $(UPF_TREE_$(1)),$($(1)_RTL))
	@mkdir -p $$(@D)
	@yosys -q -l $(CHECKS)/$(1)/rtl.log -p "read_liberty -lib $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib; \
	  read_slang --ignore-assertions --top $(call level_top,$(1)) --blackboxed-module ste_tile $$(or $$(UPF_RTL_$(1)),$$($(1)_RTL)) $(wildcard rtl/models/*.sv); \
	  hierarchy -top $(call level_top,$(1)); proc; flatten; opt_clean; write_json $$@"

upf-$(1): $(CHECKS)/$(1)/rtl.json
	@$$(call require,UPF FAIL $(1),$(UPF_NETLIST_$(1)))
	@$$(call require,UPF FAIL $(1),$(UPF_DEF_$(1)))
	@python3 scripts/upf_check.py --upf $(UPF_FILE) --netlist $(UPF_NETLIST_$(1)) --def $(UPF_DEF_$(1)) \
	  --top $(call level_top,$(1)) --rtl $(CHECKS)/$(1)/rtl.json --functional scan_mode=0 --functional scan_en=0 \
	  --examples $(UPF_EXAMPLES) $(call check_libs,$(call macro_libs,$($(1)_MACROS)) $($(1)_EXTRA_LIBS))
endef

$(foreach level,ste_trk ste_trk_eco ste_trk_lp ste_trk_spare ste_trk_metal ste_trk_1100 ste_trk_w256,$(eval $(call upf_rule,$(level))))

# ------------------------------------------------------------------------------
# DRC markers at the kit SRAM pins
# ------------------------------------------------------------------------------

# The kit's SRAM LEFs draw some signal pins 24 nm from a supply bar of the
# same macro in the same M4 row, under the deck's 40 nm of M4.S.2, so every
# block that places them carries those markers. The check reads a sign-off
# run's markers and the GDS it read (matched by checksum), and passes only if
# every M4.S.2 marker lies in such a gap as the LEF draws it. It re-runs no
# rule. Seen to fail on copies of the tile's run folder: one marker moved by
# 0.1 um, a line cut short, one marker line removed, no report.json, and
# the top's GDS given for the tile's.
#
# It is given the LEFs of the level's own SRAMs (a block's with its tile's),
# each of which must have a copy in the GDS, so that the derivative, whose
# fakeram7_64x256 draws no such gap, shows its macros placed and not an
# empty set. Seen to fail on the 1.1 GHz tile's closing run given the
# block's fakeram_256x128 as well (no copy in the GDS), and given
# fakeram7_64x256 alone (18 of 18 markers in no gap).
#
# The ECO level's sign-off run samples windows as the top's does, so it may
# miss the changed nets: four runs of its DRC alone with other seeds
# (signoff run --only drc --seed N into DRC_SEED_RUN) are held to the same
# check, each by drc-pins-ste_trk_eco-seedN. The low-power tile has four such
# runs too (build/signoff/ste_tile_lp_drc_seedN, drc-pins-ste_tile_lp-seedN),
# and every level of change 3, of the 1.1 GHz grade and of the derivative has
# one (build/signoff/LEVEL_drc_seed1, drc-pins-LEVEL-seed1).
PYTHON_EXE             ?= python3
DRC_RUN_ste_tile       ?= $(BUILD)/signoff/ste_tile
DRC_RUN_ste_trk        ?= $(BUILD)/signoff/ste_trk
DRC_RUN_ste_trk_eco    ?= $(BUILD)/signoff/ste_trk_eco
DRC_RUN_ste_tile_lp    ?= $(BUILD)/signoff/ste_tile_lp
DRC_RUN_ste_trk_lp     ?= $(BUILD)/signoff/ste_trk_lp
DRC_RUN_ste_tile_spare ?= $(BUILD)/signoff/ste_tile_spare
DRC_RUN_ste_trk_spare  ?= $(BUILD)/signoff/ste_trk_spare
DRC_RUN_ste_trk_metal  ?= $(BUILD)/signoff/ste_trk_metal
DRC_RUN_ste_tile_1100  ?= $(BUILD)/signoff/ste_tile_1100
DRC_RUN_ste_trk_1100   ?= $(BUILD)/signoff/ste_trk_1100
DRC_RUN_ste_tile_w256  ?= $(BUILD)/signoff/ste_tile_w256
DRC_RUN_ste_trk_w256   ?= $(BUILD)/signoff/ste_trk_w256
DRC_GDS_ste_tile       ?=
DRC_GDS_ste_trk        ?=
DRC_GDS_ste_trk_eco    ?=
DRC_GDS_ste_tile_lp    ?=
DRC_GDS_ste_trk_lp     ?=
DRC_GDS_ste_tile_spare ?=
DRC_GDS_ste_trk_spare  ?=
DRC_GDS_ste_trk_metal  ?=
DRC_GDS_ste_tile_1100  ?=
DRC_GDS_ste_trk_1100   ?=
DRC_GDS_ste_tile_w256  ?=
DRC_GDS_ste_trk_w256   ?=
DRC_SEEDS              := 1 2 3 4
drc_seed_run            = $(BUILD)/signoff/$(1)_drc_seed$(2)
DRC_SEED_RUN            = $(call drc_seed_run,ste_trk_eco,$(1))
DRC_SEED_LEVELS        := ste_trk_eco ste_tile_lp ste_tile_spare ste_trk_spare ste_trk_metal $(GRADE_LEVELS) $(W256_LEVELS)

# The tile level whose GDS each block's merges
DRC_PINS_TILE_ste_trk       := ste_tile
DRC_PINS_TILE_ste_trk_eco   := ste_tile
DRC_PINS_TILE_ste_trk_lp    := ste_tile_lp
DRC_PINS_TILE_ste_trk_spare := ste_tile_spare
DRC_PINS_TILE_ste_trk_metal := ste_tile_spare
DRC_PINS_TILE_ste_trk_1100  := ste_tile_1100
DRC_PINS_TILE_ste_trk_w256  := ste_tile_w256
drc_pins_lefs = $(foreach lef,$(call macro_lefs,$(sort $($(1)_MACROS) $($(DRC_PINS_TILE_$(1))_MACROS))),--lef $(lef))

# $(1) level, $(2) run folder
define drc_pins_check
	@$(PYTHON_EXE) scripts/sram_pin_gaps.py --config signoff/$(1).toml --run $(2) \
	  $(if $(DRC_GDS_$(1)),--gds $(DRC_GDS_$(1))) $(call drc_pins_lefs,$(1))
endef

drc-pins-ste_tile:
	$(call drc_pins_check,ste_tile,$(DRC_RUN_ste_tile))

drc-pins-ste_trk:
	$(call drc_pins_check,ste_trk,$(DRC_RUN_ste_trk))

drc-pins-ste_trk_eco:
	$(call drc_pins_check,ste_trk_eco,$(DRC_RUN_ste_trk_eco))

drc-pins-ste_tile_lp:
	$(call drc_pins_check,ste_tile_lp,$(DRC_RUN_ste_tile_lp))

drc-pins-ste_trk_lp:
	$(call drc_pins_check,ste_trk_lp,$(DRC_RUN_ste_trk_lp))

$(foreach level,$(SPARE_LEVELS) $(GRADE_LEVELS) $(W256_LEVELS),$(eval drc-pins-$(level): ; $$(call drc_pins_check,$(level),$(DRC_RUN_$(level)))))

# $(1) level with seeded DRC runs
define drc_seed_rules
$(foreach seed,$(DRC_SEEDS),$(eval drc-pins-$(1)-seed$(seed): ; \
  $$(call drc_pins_check,$(1),$(call drc_seed_run,$(1),$(seed)))))

drc-pins-$(1)-seeds: $(foreach seed,$(DRC_SEEDS),drc-pins-$(1)-seed$(seed))

.PHONY: drc-pins-$(1)-seeds $(foreach seed,$(DRC_SEEDS),drc-pins-$(1)-seed$(seed))
endef

$(foreach level,$(DRC_SEED_LEVELS),$(eval $(call drc_seed_rules,$(level))))

# Bank read rates over the workload run's power window
# ------------------------------------------------------------------------------

# The workload run of each level's testbench, with a trace of bank macro reads
# bound into the macro model. The bench itself reads only ports, so the trace
# stays out of it and out of sign-off. Seen to fail on a log without the
# window figures and on a trace with an unparsed line.
design_bench = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' $(1) $(2))

RATES_BENCH_ste_tile := tb/ste_tile_tb.sv
RATES_BENCH_ste_trk  := $(call design_bench,designs/ste_trk.json,files)
RATES_ARGS_ste_tile  := +test=workload
RATES_ARGS_ste_trk   := +test=workload +ring_period_ns=20
RATES_WINDOW_ste_tile := --banks 8 --from-figure search_from_ns --to-figure search_to_ns --prefix search
RATES_WINDOW_ste_trk  := --banks 64 --from-figure peak_from_ns --to-figure peak_to_ns --prefix peak

# Tiles of the levels that a chip takes, each on its own tree and period.
# The derivative's banks are counted at their wrapper, since the kernel store
# has the same macro.
RATES_BENCH_ste_tile_spare   := $(call design_bench,designs/ste_tile_spare.json,files)
RATES_BENCH_ste_tile_1100    := $(call design_bench,designs/ste_tile_1100.json,files)
RATES_BENCH_ste_tile_w256    := $(call design_bench,designs/ste_tile_w256.json,files)
RATES_ARGS_ste_tile_spare    := +test=workload
RATES_ARGS_ste_tile_1100     := +test=workload +period_ns=0.909
RATES_ARGS_ste_tile_w256     := +test=workload
RATES_WINDOW_ste_tile_spare  := $(RATES_WINDOW_ste_tile)
RATES_WINDOW_ste_tile_1100   := $(RATES_WINDOW_ste_tile) --period-ns 0.909
RATES_WINDOW_ste_tile_w256   := $(RATES_WINDOW_ste_tile)
RATES_MEASURE_ste_tile_w256  := tb/measure/bank_reads.sv tb/measure/bank_reads_w256.sv

# The grade's half period of 454.5 ps needs a precision of 100 fs, forced
# over the cell models' own timescale
RATES_OPTIONS_ste_tile_1100  := --timescale-override 1ns/100fs

# $(1) level, $(2) bench top
define rates_check
	@mkdir -p $(CHECKS)/$(1)
	@$(call simulate,-D BENCH_TOP=$(2) $(RATES_OPTIONS_$(1)) $(CELL_MODELS) $($(1)_RTL) $(wildcard rtl/models/*.sv) $(RATES_BENCH_$(1)) $(or $(RATES_MEASURE_$(1)),tb/measure/bank_reads.sv),$(2),tests/cases,$(RATES_ARGS_$(1)) +bank_trace=$(CHECKS)/$(1)/bank_reads.txt,,$(CHECKS)/$(1)/rates.log); \
	  status=$$?; if [ $$status -ne 0 ]; then tail -20 $(CHECKS)/$(1)/rates.log; echo "RATES FAIL $(1): workload run"; exit 1; fi
	@set -o pipefail; python3 scripts/bank_rates.py --log $(CHECKS)/$(1)/rates.log --trace $(CHECKS)/$(1)/bank_reads.txt $(RATES_WINDOW_$(1)) \
	  | tee $(CHECKS)/$(1)/rates.txt
	@grep -h "^FIGURE" $(CHECKS)/$(1)/rates.log
endef

rates-ste_tile: $(MODEL_COPIES)
	$(call rates_check,ste_tile,ste_tile_tb)

rates-ste_trk: $(MODEL_COPIES)
	$(call rates_check,ste_trk,ste_trk_tb)

rates-ste_tile_spare: $(MODEL_COPIES) $(LP_TREE)/applied
	$(call rates_check,ste_tile_spare,ste_tile_tb)

rates-ste_tile_1100: $(MODEL_COPIES) $(METAL_TREE_APPLIED)
	$(call rates_check,ste_tile_1100,ste_tile_tb)

rates-ste_tile_w256: $(MODEL_COPIES) $(W256_TREE_APPLIED)
	$(call rates_check,ste_tile_w256,ste_tile_tb)

.PHONY: rates-ste_tile rates-ste_trk rates-ste_tile_spare rates-ste_tile_1100 rates-ste_tile_w256

# ------------------------------------------------------------------------------
# Power requests with VDD_TRK kept on
# ------------------------------------------------------------------------------

# The kept-on bench on the metal and derivative trees, where every run must
# pass, and on the metal tree with the power request mend taken out, where
# every run must fail on the refused request. A run that does not build, or
# fails on anything else there, fails the check.
KEPT_ON_CHECKS   := $(CHECKS)/kept_on
KEPT_ON_RUNS     := kept_on reset_ring_kept_on
KEPT_ON_MEND     := eco/metal/5_power_rtl.patch
KEPT_ON_UNMENDED := $(BUILD)/power/unmended
KEPT_ON_BENCH    := tb/power/trk_kept_on_regulator.sv tb/power/ste_trk_kept_on_tb.sv
KEPT_ON_REFUSAL  := power request refused with VDD_TRK on

kept_on_files = $(MODEL_FILES) $(MODEL_COPIES) \
                $(sort $(wildcard $(1)/rtl/common/*.sv)) $(sort $(wildcard $(1)/rtl/tile/*.sv)) \
                $(sort $(wildcard $(1)/rtl/top/*.sv)) $(sort $(wildcard $(1)/rtl/models/*.sv)) \
                $(addprefix $(1)/tb/,trk_axi_memory.sv trk_load_checker.sv trk_ring_driver.sv trk_beam_checker.sv) \
                $(KEPT_ON_BENCH)

# The metal tree with the mend reversed, so that it differs from the metal
# tree in the mend alone
$(KEPT_ON_UNMENDED)/applied: $(METAL_TREE)/applied $(call stamp,$(KEPT_ON_MEND))
	rm -rf $(KEPT_ON_UNMENDED)
	mkdir -p $(KEPT_ON_UNMENDED)
	cp -r $(addprefix $(METAL_TREE)/,$(ECO_COPIED)) $(KEPT_ON_UNMENDED)/
	patch -d $(KEPT_ON_UNMENDED) -p1 -R --batch --silent --no-backup-if-mismatch < $(KEPT_ON_MEND)
	touch $@

# $(1) log name, $(2) tree, $(3) run, $(4) verdict wanted, pass or fail
define kept_on_run
	@mkdir -p $(KEPT_ON_CHECKS)
	@$(call simulate,$(call kept_on_files,$(2)),ste_trk_kept_on_tb,$(2)/tests/cases,+test=$(3) +cases=$(2)/tests/cases,,$(KEPT_ON_CHECKS)/$(1).log); \
	  status=$$?; log=$(KEPT_ON_CHECKS)/$(1).log; \
	  passed=no; grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log && [ $$status -eq 0 ] && passed=yes; \
	  if [ "$(4)" = pass ]; then \
	    if [ $$passed = yes ]; then echo "KEPT-ON PASS $(1): $$(grep -h 'volume of' $$log | tail -1 | sed 's/.*: //')"; \
	    else grep -m 5 -E 'Error|error|CHECK FAIL' $$log; echo "KEPT-ON FAIL $(1): see $$log"; exit 1; fi; \
	  else \
	    refusal=$$(grep -m 1 'CHECK FAIL.*$(KEPT_ON_REFUSAL)' $$log); \
	    if [ $$passed = no ] && grep -q '^BENCH FAIL$$' $$log && [ -n "$$refusal" ]; then \
	      echo "KEPT-ON PASS $(1): fails without the mend, $$(echo "$$refusal" | sed 's/.*CHECK FAIL [a-z_]*: //')"; \
	    else grep -m 5 -E 'Error|error|CHECK FAIL' $$log; echo "KEPT-ON FAIL $(1): not seen to fail on the refused request, see $$log"; exit 1; fi; \
	  fi
endef

define kept_on_rule
power-kept-on-unmended-$(1): $(MODEL_COPIES) $(KEPT_ON_UNMENDED)/applied
	$$(call kept_on_run,unmended_$(1),$(KEPT_ON_UNMENDED),$(1),fail)

power-kept-on-metal-$(1): $(MODEL_COPIES) $(METAL_TREE)/applied
	$$(call kept_on_run,metal_$(1),$(METAL_TREE),$(1),pass)

power-kept-on-w256-$(1): $(MODEL_COPIES) $(W256_TREE)/applied
	$$(call kept_on_run,w256_$(1),$(W256_TREE),$(1),pass)

power-kept-on: power-kept-on-unmended-$(1) power-kept-on-metal-$(1) power-kept-on-w256-$(1)

.PHONY: power-kept-on-unmended-$(1) power-kept-on-metal-$(1) power-kept-on-w256-$(1)
endef

$(foreach run,$(KEPT_ON_RUNS),$(eval $(call kept_on_rule,$(run))))

.PHONY: power-kept-on

# ------------------------------------------------------------------------------
# Bump lattice check of the grid stage
# ------------------------------------------------------------------------------

# The grid stage's check of the bumps, on a good list and on lists with a
# bump off the lattice, two on one site, VDD over a tile and a pad outside
# the die, each of which must stop it
bump-lattice-refusal:
	tclsh scripts/bump_lattice_refusal.tcl

.PHONY: bump-lattice-refusal

# ------------------------------------------------------------------------------
# Full-rate read window of the blocks
# ------------------------------------------------------------------------------

# The workload run of each block with a trace of its AXI read and beam bus
# ports bound into the bench top. The window is the last tile's first load,
# from its first read beat to its last, while the seven other tiles search,
# and the check fails unless a beat is taken at every edge of it. Its ends
# are the from_ns and to_ns of the block's peak sign-off configuration.
# Seen to fail on a trace with one beat taken out and on an unparsed line.
PEAK_LEVELS := ste_trk_metal ste_trk_1100 ste_trk_w256

# Every file takes the time precision of the level's design description,
# 100 fs at the grade's 909 ps. It is forced, because the cell models' own
# timescale would otherwise carry over to the bench and round its half period.
design_timescale = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["timescale"])' $(1))

PEAK_PERIOD_ste_trk_metal  := 1.0
PEAK_PERIOD_ste_trk_1100   := 0.909
PEAK_PERIOD_ste_trk_w256   := 1.0
PEAK_TREE_ste_trk_metal    := $(METAL_TREE_APPLIED)
PEAK_TREE_ste_trk_1100     := $(METAL_TREE_APPLIED)
PEAK_TREE_ste_trk_w256     := $(W256_TREE_APPLIED)

# $(1) level
define peak_window_check
	@mkdir -p $(CHECKS)/$(1)
	@$(call simulate,-D BENCH_TOP=ste_trk_tb --timescale-override $(call design_timescale,designs/$(1).json) $(CELL_MODELS) $($(1)_RTL) $(wildcard rtl/models/*.sv) $(call design_bench,designs/$(1).json,files) tb/measure/peak_traffic.sv,ste_trk_tb,$(call design_bench,designs/$(1).json,inc),+test=workload +ring_period_ns=20 +period_ns=$(PEAK_PERIOD_$(1)) +traffic_trace=$(CHECKS)/$(1)/peak_traffic.txt,,$(CHECKS)/$(1)/peak_window.log); \
	  status=$$?; if [ $$status -ne 0 ]; then tail -20 $(CHECKS)/$(1)/peak_window.log; echo "PEAK WINDOW FAIL $(1): workload run"; exit 1; fi
	@set -o pipefail; python3 scripts/peak_window.py --log $(CHECKS)/$(1)/peak_window.log --trace $(CHECKS)/$(1)/peak_traffic.txt \
	  --period-ns $(PEAK_PERIOD_$(1)) | tee $(CHECKS)/$(1)/peak_window.txt
endef

$(foreach level,$(PEAK_LEVELS),$(eval peak-window-$(level): $$(MODEL_COPIES) $(PEAK_TREE_$(level)) ; $$(call peak_window_check,$(level))))

.PHONY: $(addprefix peak-window-,$(PEAK_LEVELS))
