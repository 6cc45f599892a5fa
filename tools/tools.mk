# ==============================================================================
# tools.mk : commands of the synthesis, layout, simulation and equivalence tools
# ==============================================================================
# The Makefile and the flow's scripts name none of these tools; each step
# calls the variables and recipes below.

SYNTHESIS   := gatesyn
LAYOUT      := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck
THREADS     ?= 4

# Layout and netlists depend on the thread count, so every step that writes a
# level's layout, netlist or views runs at this count whatever THREADS says.
# Release 1.3's closing run built every level at 6.
override LAYOUT_THREADS := 6

# Top module of level $(1): LEVEL_TOP where a level is a variant of another
level_top = $(or $($(1)_TOP),$(1))

# Synthesis of level $(1), reports into $(2), netlist $(3)
define synthesize
	mkdir -p $(2) $(dir $(3))
	SYNTH_TOP="$(call level_top,$(1))" \
	SYNTH_OUT="$(2)" \
	SYNTH_NETLIST="$(3)" \
	SYNTH_RTL="$($(1)_RTL)" \
	SYNTH_SDC="$($(1)_SDC)" \
	SYNTH_PARAMETERS="$($(1)_PARAMETERS)" \
	SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	SYNTH_KEEP_MODULES="$($(1)_KEEP_MODULES)" \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(call macro_libs,$($(1)_MACROS)) $($(1)_EXTRA_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_THREADS="$(LAYOUT_THREADS)" \
	$(SYNTHESIS) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -30 $(2)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(2)/synth.log
endef

# One layout stage or view: script $(1), log $(2), at the fixed count
define layout_stage
	THREADS=$(LAYOUT_THREADS) $(LAYOUT) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
	tools/check_layout_log.sh $(2)
endef

# One check or report on a layout: script $(1), log $(2), at THREADS
define layout_check
	$(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
	tools/check_layout_log.sh $(2)
endef

# Equivalence of netlist $(2) of level $(1) with its RTL, with the synthesis
# stages in $(3) as hints. The checker refuses paths through links and inputs
# in its working folder, so it works in the real path with inputs one below,
# and reads every Liberty file by its real path. A folder that does not exist
# has no real path: the step stops rather than work from the root.
equivalence_libs = $(SLOW_CELL_LIBS) $(call macro_libs,$($(1)_MACROS)) $($(1)_EXTRA_LIBS)

define prove_equivalence
	$(if $(realpath $(3)),,$(error equivalence of $(1): no folder $(3)))
	$(if $(realpath $(2)),,$(error equivalence of $(1): no netlist $(2)))
	$(if $(filter $(words $(call equivalence_libs,$(1))),$(words $(realpath $(call equivalence_libs,$(1))))),,\
	  $(error equivalence of $(1): missing Liberty files $(filter-out $(abspath $(realpath $(call equivalence_libs,$(1)))),$(abspath $(call equivalence_libs,$(1))))))
	rm -rf $(realpath $(3))/equivalence
	mkdir -p $(realpath $(3))/equivalence/inputs
	$(SYNTHESIS) ref --top $(call level_top,$(1)) $(foreach lib,$(call equivalence_libs,$(1)),--lib $(lib)) \
	  $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) --remove-port scan_out \
	  --findings $(realpath $(3))/equivalence/inputs/findings.txt \
	  -o $(realpath $(3))/equivalence/inputs/reference.v $($(1)_RTL) \
	  > $(realpath $(3))/equivalence/reference.log 2>&1 || (tail -20 $(realpath $(3))/equivalence/reference.log; exit 1)
	python3 tools/drop_port.py scan_out < $(2) > $(realpath $(3))/equivalence/inputs/netlist.v
	cp -rL $(3)/stages $(realpath $(3))/equivalence/inputs/stages
	LIBS="$(realpath $(call equivalence_libs,$(1)))" TOP=$(call level_top,$(1)) \
	  tools/equivalence_job.sh > $(realpath $(3))/equivalence/job.yaml
	cd $(realpath $(3))/equivalence && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1; \
	  status=$$?; tail -3 equivalence.log; exit $$status
endef
