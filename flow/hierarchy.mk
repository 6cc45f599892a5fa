# ==============================================================================
# hierarchy.mk : flat timing, level reports and views against flat
# ==============================================================================

.PHONY: timing-flat timing-flat-ste_trk_eco timing-flat-ste_trk_lp timing-flat-ste_trk_spare \
        timing-flat-ste_trk_metal timing-flat-ste_trk_1100 timing-flat-ste_trk_w256 level-report view-ports

# ------------------------------------------------------------------------------
# Inputs as they stand
# ------------------------------------------------------------------------------

# These targets judge the levels' databases as the levels' own flows left
# them and never rebuild them, since other runs may be writing there. Each
# input gets a stamp of its own here that follows its content, without the
# flow's rule behind it, and a missing input fails.
read_stamp = $(foreach file,$(1),$(BUILD)/$(2)/inputs/$(file).sum)

define read_stamp_rule
$(BUILD)/$(1)/inputs/%.sum: FORCE
	@mkdir -p $$(@D)
	@test -f $$* || { echo "missing input $$*"; exit 1; }
	@sum=$$$$(sha1sum < $$* | cut -d' ' -f1); [ -f $$@ ] && [ "$$$$(cat $$@)" = "$$$$sum" ] || echo $$$$sum > $$@
endef

$(eval $(call read_stamp_rule,flat))
$(eval $(call read_stamp_rule,report))
$(eval $(call read_stamp_rule,view_ports))

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# The top's netlist with the routed tile's netlist in each of its eight
# copies, every copy annotated with the tile's wires, timed by the top's
# constraints in every mode, at the slow and the fast corner, one session
# each. FLAT_STAGE names the top's stage: final reads its routed netlist and
# the wires that its sign-off run extracted, with propagated clocks, and
# fails while either is missing. An earlier stage (6_detail_place) takes a
# netlist and estimated wires written from its database, as an estimate
# only, with ideal clocks at both levels unless FLAT_CLOCKS=propagated is
# given for a stage after the top's tree.
#
# The wires of both levels are those of each level's sign-off run
# (FLAT_TOP_PARASITICS and FLAT_TILE_PARASITICS, SS.spef at the slow corner
# and FF.spef at the fast one), not the final stages' own final.spef. That
# extraction reads a median of 10% more capacitance on the top's nets and
# 13% more on the tile's, and put the block's worst path 58 ps short of its
# sign-off run on a path that lies wholly in the top.
#
# FLAT_LEVEL=ste_trk_eco (make timing-flat-ste_trk_eco) reads the ECO
# level's final netlist and wires in place of the top's, with the same tiles
# and constraints, into a folder of its own; it has no earlier stage.
# FLAT_LEVEL=ste_trk_lp (make timing-flat-ste_trk_lp) does the same with the
# low-power block, whose eight copies take the low-power tile's final
# netlist and wires. FLAT_LEVEL=ste_trk_spare and ste_trk_metal take the
# spare tile's in every copy. FLAT_LEVEL=ste_trk_1100 takes the 1.1 GHz
# tile's in every copy and is timed by its own constraints at 909 ps.
# FLAT_LEVEL=ste_trk_w256 takes the derivative tile's in every copy, timed
# by the derivative block's constraints, with the derivative tile's SRAM
# derate (its constraints name only fakeram7_64x256); every other level keeps
# the top's. Each level's macros are its own and its tile's.
#
# Seen to fail: FLAT_STAGE=final while the top is unrouted (missing input);
# a tile SPEF without 200 of its nets (1,600 loaded drivers without
# parasitics); the top's constraints without the beam input delays (528
# unconstrained endpoints); a clock 60 ps faster (setup slack -50.6 ps); and
# a top whose sign-off run has not extracted its wires (missing input).
FLAT_LEVEL   ?= ste_trk
FLAT_STAGE   ?= final
FLAT_MODES   ?= func trk_off shift
FLAT_CORNERS := slow fast
FLAT         := $(BUILD)/flat/$(if $(filter ste_trk,$(FLAT_LEVEL)),,$(FLAT_LEVEL)_)$(FLAT_STAGE)

FLAT_FINAL_LEVELS := ste_trk_eco ste_trk_lp ste_trk_spare ste_trk_metal ste_trk_1100 ste_trk_w256

ifeq ($(filter ste_trk $(FLAT_FINAL_LEVELS),$(FLAT_LEVEL)),)
$(error FLAT_LEVEL is '$(FLAT_LEVEL)', not one of ste_trk $(FLAT_FINAL_LEVELS))
endif
ifneq ($(filter $(FLAT_FINAL_LEVELS),$(FLAT_LEVEL)),)
ifneq ($(FLAT_STAGE),final)
$(error FLAT_LEVEL=$(FLAT_LEVEL) reads the final netlist alone, not FLAT_STAGE=$(FLAT_STAGE))
endif
endif

# Sign-off's parasitics file of each corner
FLAT_SPEF_slow := SS.spef
FLAT_SPEF_fast := FF.spef

ifeq ($(FLAT_STAGE),final)
FLAT_TOP_NETLIST    ?= $(BUILD)/$(FLAT_LEVEL)/final.v
FLAT_TOP_PARASITICS ?= $(BUILD)/signoff/$(FLAT_LEVEL)/parasitics
flat_top_spef        = $(FLAT_TOP_PARASITICS)/$(FLAT_SPEF_$(1))
flat_top_inputs      = $(call read_stamp,$(FLAT_TOP_NETLIST) $(call flat_top_spef,$(1)),flat)
FLAT_CLOCKS         ?= propagated
else
FLAT_TOP_NETLIST    ?= $(FLAT)/ste_trk.v
flat_top_spef        = $(FLAT)/ste_trk.spef
flat_top_inputs      = $(FLAT)/ste_trk.spef
FLAT_CLOCKS         ?= ideal
endif
FLAT_TILE_ste_trk_lp    := ste_tile_lp
FLAT_TILE_ste_trk_spare := ste_tile_spare
FLAT_TILE_ste_trk_metal := ste_tile_spare
FLAT_TILE_ste_trk_1100  := ste_tile_1100
FLAT_TILE_ste_trk_w256  := ste_tile_w256
FLAT_TILE_LEVEL      := $(or $(FLAT_TILE_$(FLAT_LEVEL)),ste_tile)
FLAT_TILE_NETLIST    ?= $(BUILD)/$(FLAT_TILE_LEVEL)/final.v
FLAT_TILE_PARASITICS ?= $(BUILD)/signoff/$(FLAT_TILE_LEVEL)/parasitics
flat_tile_spef        = $(FLAT_TILE_PARASITICS)/$(FLAT_SPEF_$(1))

FLAT_SDC_ste_trk_1100 := $(ste_trk_1100_SDC)
FLAT_SDC_ste_trk_w256 := $(ste_trk_w256_SDC)
FLAT_SDC              := $(or $(FLAT_SDC_$(FLAT_LEVEL)),$(ste_trk_SDC))
FLAT_TILE_SDC         := $($(FLAT_TILE_LEVEL)_SDC)
FLAT_MACROS           := $($(FLAT_LEVEL)_MACROS)
FLAT_TILE_MACROS      := $($(FLAT_TILE_LEVEL)_MACROS)

# Netlist and estimated SPEF of an unrouted top, from one reading of its database
$(FLAT)/ste_trk.spef: $(call read_stamp,$(BUILD)/ste_trk/$(FLAT_STAGE).odb,flat) $(call stamp,scripts/placed_parasitics.tcl)
	mkdir -p $(FLAT)/logs
	LEVEL=ste_trk STAGE=$(FLAT_STAGE) RESULTS=$(BUILD)/ste_trk PARASITICS_OUT=$(FLAT) \
	FLOW_SETTINGS=$(ste_trk_FLOW_DIR)/settings.tcl \
	SDC_FILES="$(ste_trk_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(ste_trk_MACROS)) $(ste_trk_EXTRA_LIBS)" \
	MACRO_LEFS="$(call macro_lefs,$(ste_trk_MACROS)) $(ste_trk_EXTRA_LEFS)" \
	$(call layout_check,scripts/placed_parasitics.tcl,$(FLAT)/logs/parasitics.log)

$(FLAT)/ste_trk.v: $(FLAT)/ste_trk.spef

# One session: the report $(FLAT)/MODE_CORNER.rpt
define flat_session
$(FLAT)/$(1)_$(2).rpt: $(call flat_top_inputs,$(2)) $(call read_stamp,$(FLAT_TILE_NETLIST) $(call flat_tile_spef,$(2)),flat) \
    $(call stamp,$(FLAT_SDC) $(FLAT_TILE_SDC) scripts/flat_timing.tcl flow/common/corners.tcl)
	mkdir -p $(FLAT)/logs
	LEVEL=ste_trk STAGE=flat RESULTS=$(FLAT) SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORT=$$@ \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
	FLAT_BLOCK=ste_tile FLAT_BLOCK_COPIES=8 FLAT_BLOCK_MACROS="$(FLAT_TILE_MACROS)" \
	FLAT_BLOCK_NETLIST=$(FLAT_TILE_NETLIST) FLAT_BLOCK_SPEF=$(call flat_tile_spef,$(2)) \
	SDC_FILES="$(FLAT_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(FLAT_MACROS) $(filter-out $(FLAT_MACROS),$(FLAT_TILE_MACROS)))" \
	MACRO_LEFS="$(call macro_lefs,$(FLAT_MACROS) $(filter-out $(FLAT_MACROS),$(FLAT_TILE_MACROS)))" \
	$$(call layout_check,scripts/flat_timing.tcl,$(FLAT)/logs/$(1)_$(2).log)
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).rpt))

# Worst setup slack at the slow corner and worst hold slack at the fast one
# by mode; any negative slack at either corner, or a report without its
# figures, fails
timing-flat: $(FLAT_REPORTS)
	@python3 scripts/flat_summary.py --level $(FLAT_LEVEL) --stage $(FLAT_STAGE) --clocks $(FLAT_CLOCKS) \
	  --modes "$(FLAT_MODES)" --folder $(FLAT) | tee $(FLAT)/summary.rpt; exit $${PIPESTATUS[0]}

timing-flat-ste_trk_eco:
	@$(MAKE) --no-print-directory timing-flat FLAT_LEVEL=ste_trk_eco FLAT_STAGE=final

timing-flat-ste_trk_lp:
	@$(MAKE) --no-print-directory timing-flat FLAT_LEVEL=ste_trk_lp FLAT_STAGE=final

timing-flat-ste_trk_spare:
	@$(MAKE) --no-print-directory timing-flat FLAT_LEVEL=ste_trk_spare FLAT_STAGE=final

timing-flat-ste_trk_metal:
	@$(MAKE) --no-print-directory timing-flat FLAT_LEVEL=ste_trk_metal FLAT_STAGE=final

timing-flat-ste_trk_1100:
	@$(MAKE) --no-print-directory timing-flat FLAT_LEVEL=ste_trk_1100 FLAT_STAGE=final

timing-flat-ste_trk_w256:
	@$(MAKE) --no-print-directory timing-flat FLAT_LEVEL=ste_trk_w256 FLAT_STAGE=final

# ------------------------------------------------------------------------------
# Level reports
# ------------------------------------------------------------------------------

# Utilization, clock insertion and skew at the slow and the fast corner, and
# the SLVT share by count (the cell mix of the routed DEF) and by area, of
# each level's database. REPORT_TOP_STAGE=final reads the routed top and
# fails while it is missing; an earlier stage (6_detail_place) has no clock
# tree, so its clocks are ideal and only its area is reported. The utilization must lie within the
# placed check's 3 points of the floorplan's 53% (tile only), and SLVT within
# 25% of the cells at each level. Spare cells are counted apart, and the
# utilization held to the floorplan leaves them out.
#
# Seen to fail: a tile DEF with two thirds of its RVT cells renamed to SLVT
# (63.3%), REPORT_UTILIZATION_ste_tile=60 (53.7% read), and the default
# REPORT_TOP_STAGE=final while the top is unrouted (missing input).
REPORT_TOP_STAGE ?= final
REPORT           := $(BUILD)/report

REPORT_DB_ste_tile   ?= $(BUILD)/ste_tile/$(lastword $(ste_tile_ROUTE_STAGES)).odb
REPORT_DEF_ste_tile  ?= $(BUILD)/ste_tile/final.def
REPORT_SPEF_ste_tile ?= $(BUILD)/ste_tile/final.spef
REPORT_VIEWS_ste_tile :=

ifeq ($(REPORT_TOP_STAGE),final)
REPORT_DB_ste_trk   ?= $(BUILD)/ste_trk/$(or $(lastword $(ste_trk_ROUTE_STAGES)),final).odb
REPORT_DEF_ste_trk  ?= $(BUILD)/ste_trk/final.def
REPORT_SPEF_ste_trk ?= $(BUILD)/ste_trk/final.spef
else
REPORT_DB_ste_trk   ?= $(BUILD)/ste_trk/$(REPORT_TOP_STAGE).odb
REPORT_DEF_ste_trk  ?= $(BUILD)/ste_trk/$(REPORT_TOP_STAGE).def
REPORT_SPEF_ste_trk :=
endif
REPORT_VIEWS_ste_trk := $(TILE_VIEWS)/ste_tile_CORNER.lib

# The ECO level has its final database alone
REPORT_DB_ste_trk_eco    ?= $(BUILD)/ste_trk_eco/$(ste_trk_eco_VIEWS_STAGE).odb
REPORT_DEF_ste_trk_eco   ?= $(BUILD)/ste_trk_eco/final.def
REPORT_SPEF_ste_trk_eco  ?= $(BUILD)/ste_trk_eco/final.spef
REPORT_VIEWS_ste_trk_eco := $(REPORT_VIEWS_ste_trk)

# The low-power tile as the tile; the low-power block has its final database
# alone, with the low-power tile's views
REPORT_DB_ste_tile_lp    ?= $(BUILD)/ste_tile_lp/$(lastword $(ste_tile_ROUTE_STAGES)).odb
REPORT_DEF_ste_tile_lp   ?= $(BUILD)/ste_tile_lp/final.def
REPORT_SPEF_ste_tile_lp  ?= $(BUILD)/ste_tile_lp/final.spef
REPORT_VIEWS_ste_tile_lp :=

REPORT_DB_ste_trk_lp    ?= $(BUILD)/ste_trk_lp/$(ste_trk_lp_VIEWS_STAGE).odb
REPORT_DEF_ste_trk_lp   ?= $(BUILD)/ste_trk_lp/final.def
REPORT_SPEF_ste_trk_lp  ?= $(BUILD)/ste_trk_lp/final.spef
REPORT_VIEWS_ste_trk_lp := $(LP_TILE_VIEWS)/ste_tile_CORNER.lib

# The spare levels have their final databases alone, the spare tile's views
# bound at both blocks
REPORT_DB_ste_tile_spare    ?= $(BUILD)/ste_tile_spare/$(ste_tile_spare_VIEWS_STAGE).odb
REPORT_DEF_ste_tile_spare   ?= $(BUILD)/ste_tile_spare/final.def
REPORT_SPEF_ste_tile_spare  ?= $(BUILD)/ste_tile_spare/final.spef
REPORT_VIEWS_ste_tile_spare :=

REPORT_DB_ste_trk_spare    ?= $(BUILD)/ste_trk_spare/$(ste_trk_spare_VIEWS_STAGE).odb
REPORT_DEF_ste_trk_spare   ?= $(BUILD)/ste_trk_spare/final.def
REPORT_SPEF_ste_trk_spare  ?= $(BUILD)/ste_trk_spare/final.spef
REPORT_VIEWS_ste_trk_spare := $(BUILD)/ste_tile_spare/views/ste_tile_CORNER.lib

REPORT_DB_ste_trk_metal    ?= $(BUILD)/ste_trk_metal/$(ste_trk_metal_VIEWS_STAGE).odb
REPORT_DEF_ste_trk_metal   ?= $(BUILD)/ste_trk_metal/final.def
REPORT_SPEF_ste_trk_metal  ?= $(BUILD)/ste_trk_metal/final.spef
REPORT_VIEWS_ste_trk_metal := $(REPORT_VIEWS_ste_trk_spare)

# The 1.1 GHz levels have their final databases alone, the grade tile's
# views bound at the block
REPORT_DB_ste_tile_1100    ?= $(BUILD)/ste_tile_1100/$(ste_tile_1100_VIEWS_STAGE).odb
REPORT_DEF_ste_tile_1100   ?= $(BUILD)/ste_tile_1100/final.def
REPORT_SPEF_ste_tile_1100  ?= $(BUILD)/ste_tile_1100/final.spef
REPORT_VIEWS_ste_tile_1100 :=

REPORT_DB_ste_trk_1100    ?= $(BUILD)/ste_trk_1100/$(ste_trk_1100_VIEWS_STAGE).odb
REPORT_DEF_ste_trk_1100   ?= $(BUILD)/ste_trk_1100/final.def
REPORT_SPEF_ste_trk_1100  ?= $(BUILD)/ste_trk_1100/final.spef
REPORT_VIEWS_ste_trk_1100 := $(BUILD)/ste_tile_1100/views/ste_tile_CORNER.lib

# The derivative's levels have their final databases alone, the derivative
# tile's views bound at the block
REPORT_DB_ste_tile_w256    ?= $(BUILD)/ste_tile_w256/$(ste_tile_w256_VIEWS_STAGE).odb
REPORT_DEF_ste_tile_w256   ?= $(BUILD)/ste_tile_w256/final.def
REPORT_SPEF_ste_tile_w256  ?= $(BUILD)/ste_tile_w256/final.spef
REPORT_VIEWS_ste_tile_w256 :=

REPORT_DB_ste_trk_w256    ?= $(BUILD)/ste_trk_w256/$(ste_trk_w256_VIEWS_STAGE).odb
REPORT_DEF_ste_trk_w256   ?= $(BUILD)/ste_trk_w256/final.def
REPORT_SPEF_ste_trk_w256  ?= $(BUILD)/ste_trk_w256/final.spef
REPORT_VIEWS_ste_trk_w256 := $(BUILD)/ste_tile_w256/views/ste_tile_CORNER.lib

REPORT_UTILIZATION_ste_tile       := 53
REPORT_UTILIZATION_ste_tile_lp    := $(REPORT_UTILIZATION_ste_tile)
REPORT_UTILIZATION_ste_tile_spare := $(REPORT_UTILIZATION_ste_tile)
REPORT_UTILIZATION_ste_tile_1100  := $(REPORT_UTILIZATION_ste_tile)
REPORT_UTILIZATION_ste_tile_w256  := $(REPORT_UTILIZATION_ste_tile)

# $(1) level: the session's figures, then the verdicts of the whole report
define level_report
$(REPORT)/$(1)_clocks.txt: $(call read_stamp,$(REPORT_DB_$(1)) $(REPORT_SPEF_$(1)) \
    $(subst CORNER,slow,$(REPORT_VIEWS_$(1))) $(subst CORNER,fast,$(REPORT_VIEWS_$(1))),report) \
    $(call stamp,scripts/level_report.tcl $($(1)_SDC))
	mkdir -p $(REPORT)/logs
	LEVEL=$(1) STAGE=report RESULTS=$(REPORT) REPORT_OUT=$$@ \
	REPORT_DB=$(REPORT_DB_$(1)) REPORT_SPEF="$(REPORT_SPEF_$(1))" \
	BLOCK_VIEWS="$(REPORT_VIEWS_$(1))" \
	SDC_FILES="$($(1)_SDC)" \
	MACRO_LIBS="$(call macro_libs,$($(1)_MACROS))" \
	MACRO_LEFS="$(call macro_lefs,$($(1)_MACROS)) $($(1)_EXTRA_LEFS)" \
	$$(call layout_check,scripts/level_report.tcl,$(REPORT)/logs/$(1).log)

level-report-$(1): $(REPORT)/$(1)_clocks.txt $(call read_stamp,$(REPORT_DEF_$(1)),report)
	@python3 scripts/cell_mix.py --def $(REPORT_DEF_$(1)) > $(REPORT)/$(1)_cell_mix.txt; \
	  status=$$$$?; \
	  { cat $(REPORT)/$(1)_clocks.txt; echo; echo "Cell mix of $(REPORT_DEF_$(1))"; echo; \
	    cat $(REPORT)/$(1)_cell_mix.txt; echo; } > $(REPORT)/$(1).rpt; \
	  util=$$$$(awk '/^utilization/ {print $$$$2}' $(REPORT)/$(1)_clocks.txt); \
	  if [ -z "$$$$util" ]; then echo "FAIL no utilization figure" >> $(REPORT)/$(1).rpt; status=1; \
	  elif [ -n "$(REPORT_UTILIZATION_$(1))" ] && \
	    ! awk -v u=$$$$util -v t=$(REPORT_UTILIZATION_$(1)) 'BEGIN {exit !(u - t <= 3 && t - u <= 3)}'; then \
	    echo "FAIL utilization $$$$util% against $(REPORT_UTILIZATION_$(1))%" >> $(REPORT)/$(1).rpt; status=1; fi; \
	  if [ $$$$status -eq 0 ]; then echo "LEVEL REPORT PASS $(1)" >> $(REPORT)/$(1).rpt; \
	  else echo "LEVEL REPORT FAIL $(1)" >> $(REPORT)/$(1).rpt; fi; \
	  cat $(REPORT)/$(1).rpt; exit $$$$status

.PHONY: level-report-$(1)
endef

REPORT_LEVELS := ste_tile ste_trk ste_trk_eco ste_tile_lp ste_trk_lp ste_tile_spare ste_trk_spare ste_trk_metal \
                 ste_tile_1100 ste_trk_1100 ste_tile_w256 ste_trk_w256

$(foreach level,$(REPORT_LEVELS),$(eval $(call level_report,$(level))))

level-report: level-report-ste_tile level-report-ste_trk

# ------------------------------------------------------------------------------
# SLVT share of the final layout
# ------------------------------------------------------------------------------

# The SLVT cells of a level's final DEF as a share of its cells, spare cells
# included, as the cell mix counts them, against the specification's 25%.
# The cell mix fails above 25% of its own, so SLVT_SHARE_LIMIT can make the
# check stricter but never looser. A missing DEF, a failed count or a cell
# mix without its SLVT share line fails.
#
# Seen to fail: SLVT_SHARE_LIMIT=1 on the 1.1 GHz tile (1.7% read), a copy
# of its DEF with two thirds of its RVT cells renamed to SLVT (62.8%, with
# SLVT_SHARE_LIMIT=99), an empty DEF (no cells read) and a missing DEF.
SLVT_SHARE_LIMIT  ?= 25
SLVT_SHARE_LEVELS := ste_tile_1100 ste_trk_1100 ste_tile_w256 ste_trk_w256

# $(1) level
define slvt_share_rule
slvt-share-$(1): $(call read_stamp,$(REPORT_DEF_$(1)),report)
	@python3 scripts/cell_mix.py --def $(REPORT_DEF_$(1)) > $(REPORT)/$(1)_slvt_share.txt; \
	  status=$$$$?; \
	  share=$$$$(sed -n 's/^SLVT share \([0-9.]*\)%.*/\1/p' $(REPORT)/$(1)_slvt_share.txt); \
	  sed -n '/^Flavour/,/^$$$$/p' $(REPORT)/$(1)_slvt_share.txt; \
	  if [ -z "$$$$share" ]; then \
	    cat $(REPORT)/$(1)_slvt_share.txt; echo "SLVT SHARE FAIL $(1): no SLVT share read from $(REPORT_DEF_$(1))"; exit 1; \
	  elif [ $$$$status -ne 0 ]; then \
	    echo "SLVT SHARE FAIL $(1): $$$$share% of the cells of $(REPORT_DEF_$(1)), over the cell mix's own 25%"; exit 1; \
	  elif ! awk -v share=$$$$share -v limit=$(SLVT_SHARE_LIMIT) 'BEGIN {exit !(share <= limit)}'; then \
	    echo "SLVT SHARE FAIL $(1): $$$$share% of the cells of $(REPORT_DEF_$(1)) against $(SLVT_SHARE_LIMIT)%"; exit 1; \
	  else echo "SLVT SHARE PASS $(1): $$$$share% of the cells of $(REPORT_DEF_$(1)) against $(SLVT_SHARE_LIMIT)%"; fi

.PHONY: slvt-share-$(1)
endef

$(foreach level,$(SLVT_SHARE_LEVELS),$(eval $(call slvt_share_rule,$(level))))

# ------------------------------------------------------------------------------
# Timing views against flat timing at the ports
# ------------------------------------------------------------------------------

# A level's timing views of the slow and the fast corner, each the one cell
# of a wrapper, are timed at the level's ports beside its routed netlist and
# extracted wires (the top's with the tile's netlist and wires in every
# copy), with the level's own constraints without port drivers or clock
# uncertainty, and the same slew at every input (and load at every output,
# where VIEW_PORTS_LOAD gives one). The table gives, port by port, the
# view's setup and clock-to-output max at SS and its hold and clock-to-output
# min at FF less the flat figure. A port or clock that one
# side lacks, an unparsed line or a difference over the limit fails.
#
# Seen to fail: a tile view file without the line of rd_data[17] (missing
# port), with a line of text put in (unparsed line), the tile's views
# written without their wires (largest difference -147.4 ps at rdreq_addr[24]
# on clk_core at SS, over the limit), and the ECO level's views taken from an
# earlier routed top than its netlist (-180.2 ps at beam_in_data[84]).
VIEW_PORTS_SLEW  ?= 30
VIEW_PORTS_LOAD  ?=
VIEW_PORTS_LIMIT ?= 5
VIEW_PORTS       := $(BUILD)/view_ports/slew_$(VIEW_PORTS_SLEW)$(if $(VIEW_PORTS_LOAD),_load_$(VIEW_PORTS_LOAD))

VIEW_PORTS_NAMES_ste_tile  :=
VIEW_PORTS_MACROS_ste_tile := $(ste_tile_MACROS)
VIEW_PORTS_FLAT_ste_tile   :=

# The views carry the final stage's own extraction, so they are held to
# flat timing on those same wires and not on sign-off's
VIEW_PORTS_TILE_SPEF      ?= $(BUILD)/$(FLAT_TILE_LEVEL)/final.spef
VIEW_PORTS_NAMES_ste_trk  := axi_* beam_* ring_*
VIEW_PORTS_MACROS_ste_trk := $(ste_trk_MACROS) $(ste_tile_MACROS)
VIEW_PORTS_FLAT_ste_trk   := FLAT_BLOCK=ste_tile FLAT_BLOCK_COPIES=8 \
                             FLAT_BLOCK_NETLIST=$(FLAT_TILE_NETLIST) FLAT_BLOCK_SPEF=$(VIEW_PORTS_TILE_SPEF)
VIEW_PORTS_INPUTS_ste_trk := $(FLAT_TILE_NETLIST) $(VIEW_PORTS_TILE_SPEF)

VIEW_PORTS_NAMES_ste_trk_eco  := $(VIEW_PORTS_NAMES_ste_trk)
VIEW_PORTS_MACROS_ste_trk_eco := $(VIEW_PORTS_MACROS_ste_trk)
VIEW_PORTS_FLAT_ste_trk_eco   := $(VIEW_PORTS_FLAT_ste_trk)
VIEW_PORTS_INPUTS_ste_trk_eco := $(VIEW_PORTS_INPUTS_ste_trk)

# The low-power block against the low-power tile's netlist and wires
VIEW_PORTS_NAMES_ste_tile_lp  := $(VIEW_PORTS_NAMES_ste_tile)
VIEW_PORTS_MACROS_ste_tile_lp := $(ste_tile_lp_MACROS)
VIEW_PORTS_FLAT_ste_tile_lp   :=

VIEW_PORTS_LP_TILE_NETLIST    ?= $(BUILD)/ste_tile_lp/final.v
VIEW_PORTS_LP_TILE_SPEF       ?= $(BUILD)/ste_tile_lp/final.spef
VIEW_PORTS_NAMES_ste_trk_lp   := $(VIEW_PORTS_NAMES_ste_trk)
VIEW_PORTS_MACROS_ste_trk_lp  := $(ste_trk_lp_MACROS) $(ste_tile_lp_MACROS)
VIEW_PORTS_FLAT_ste_trk_lp    := FLAT_BLOCK=ste_tile FLAT_BLOCK_COPIES=8 \
                                 FLAT_BLOCK_NETLIST=$(VIEW_PORTS_LP_TILE_NETLIST) FLAT_BLOCK_SPEF=$(VIEW_PORTS_LP_TILE_SPEF)
VIEW_PORTS_INPUTS_ste_trk_lp  := $(VIEW_PORTS_LP_TILE_NETLIST) $(VIEW_PORTS_LP_TILE_SPEF)

# The spare and metal-only blocks against the spare tile's netlist and wires
VIEW_PORTS_NAMES_ste_tile_spare  := $(VIEW_PORTS_NAMES_ste_tile)
VIEW_PORTS_MACROS_ste_tile_spare := $(ste_tile_spare_MACROS)
VIEW_PORTS_FLAT_ste_tile_spare   :=

VIEW_PORTS_SPARE_TILE_NETLIST ?= $(BUILD)/ste_tile_spare/final.v
VIEW_PORTS_SPARE_TILE_SPEF    ?= $(BUILD)/ste_tile_spare/final.spef

define view_ports_spare_block
VIEW_PORTS_NAMES_$(1)  := $(VIEW_PORTS_NAMES_ste_trk)
VIEW_PORTS_MACROS_$(1) := $($(1)_MACROS) $(ste_tile_spare_MACROS)
VIEW_PORTS_FLAT_$(1)   := FLAT_BLOCK=ste_tile FLAT_BLOCK_COPIES=8 \
                          FLAT_BLOCK_NETLIST=$(VIEW_PORTS_SPARE_TILE_NETLIST) FLAT_BLOCK_SPEF=$(VIEW_PORTS_SPARE_TILE_SPEF)
VIEW_PORTS_INPUTS_$(1) := $(VIEW_PORTS_SPARE_TILE_NETLIST) $(VIEW_PORTS_SPARE_TILE_SPEF)
endef

$(foreach level,ste_trk_spare ste_trk_metal,$(eval $(call view_ports_spare_block,$(level))))

# The 1.1 GHz levels, the block against the grade tile's netlist and wires
VIEW_PORTS_NAMES_ste_tile_1100  := $(VIEW_PORTS_NAMES_ste_tile)
VIEW_PORTS_MACROS_ste_tile_1100 := $(ste_tile_1100_MACROS)
VIEW_PORTS_FLAT_ste_tile_1100   :=

VIEW_PORTS_GRADE_TILE_NETLIST ?= $(BUILD)/ste_tile_1100/final.v
VIEW_PORTS_GRADE_TILE_SPEF    ?= $(BUILD)/ste_tile_1100/final.spef
VIEW_PORTS_NAMES_ste_trk_1100  := $(VIEW_PORTS_NAMES_ste_trk)
VIEW_PORTS_MACROS_ste_trk_1100 := $(ste_trk_1100_MACROS) $(ste_tile_1100_MACROS)
VIEW_PORTS_FLAT_ste_trk_1100   := FLAT_BLOCK=ste_tile FLAT_BLOCK_COPIES=8 \
                                  FLAT_BLOCK_NETLIST=$(VIEW_PORTS_GRADE_TILE_NETLIST) FLAT_BLOCK_SPEF=$(VIEW_PORTS_GRADE_TILE_SPEF)
VIEW_PORTS_INPUTS_ste_trk_1100 := $(VIEW_PORTS_GRADE_TILE_NETLIST) $(VIEW_PORTS_GRADE_TILE_SPEF)

# The derivative's levels, the block against the derivative tile's netlist
# and wires
VIEW_PORTS_NAMES_ste_tile_w256  := $(VIEW_PORTS_NAMES_ste_tile)
VIEW_PORTS_MACROS_ste_tile_w256 := $(ste_tile_w256_MACROS)
VIEW_PORTS_FLAT_ste_tile_w256   :=

VIEW_PORTS_W256_TILE_NETLIST   ?= $(BUILD)/ste_tile_w256/final.v
VIEW_PORTS_W256_TILE_SPEF      ?= $(BUILD)/ste_tile_w256/final.spef
VIEW_PORTS_NAMES_ste_trk_w256  := $(VIEW_PORTS_NAMES_ste_trk)
VIEW_PORTS_MACROS_ste_trk_w256 := $(sort $(ste_trk_w256_MACROS) $(ste_tile_w256_MACROS))
VIEW_PORTS_FLAT_ste_trk_w256   := FLAT_BLOCK=ste_tile FLAT_BLOCK_COPIES=8 \
                                  FLAT_BLOCK_NETLIST=$(VIEW_PORTS_W256_TILE_NETLIST) FLAT_BLOCK_SPEF=$(VIEW_PORTS_W256_TILE_SPEF)
VIEW_PORTS_INPUTS_ste_trk_w256 := $(VIEW_PORTS_W256_TILE_NETLIST) $(VIEW_PORTS_W256_TILE_SPEF)

VIEW_PORTS_LEVELS := ste_tile ste_trk ste_trk_eco ste_tile_lp ste_trk_lp ste_tile_spare ste_trk_spare ste_trk_metal \
                     ste_tile_1100 ste_trk_1100 ste_tile_w256 ste_trk_w256

# $(1) level, $(2) model (flat or view), $(3) corner: $(VIEW_PORTS)/LEVEL/MODEL_CORNER.txt
define view_ports_session
$(VIEW_PORTS)/$(1)/$(2)_$(3).txt: $(call read_stamp,$(BUILD)/$(1)/final.v \
    $(if $(filter flat,$(2)),$(BUILD)/$(1)/final.spef $(VIEW_PORTS_INPUTS_$(1)),$(BUILD)/$(1)/views/$(call level_top,$(1))_$(3).lib $(BUILD)/$(1)/views/$(call level_top,$(1)).lef),view_ports) \
    $(call stamp,$($(1)_SDC) scripts/port_timing.tcl flow/common/corners.tcl)
	mkdir -p $(VIEW_PORTS)/$(1)/logs
	LEVEL=$(call level_top,$(1)) STAGE=view_ports RESULTS=$(VIEW_PORTS)/$(1) SIGNOFF_MODE=func SDC_FOR_VIEWS=1 \
	PORT_MODEL=$(2) PORT_CORNER=$(3) PORT_OUT=$$@ PORT_SLEW=$(VIEW_PORTS_SLEW) PORT_LOAD=$(VIEW_PORTS_LOAD) \
	$(if $(VIEW_PORTS_NAMES_$(1)),PORT_NAMES="$(VIEW_PORTS_NAMES_$(1))") \
	PORT_NETLIST=$(BUILD)/$(1)/final.v PORT_SPEF=$(BUILD)/$(1)/final.spef \
	PORT_VIEW=$(BUILD)/$(1)/views/$(call level_top,$(1))_$(3).lib \
	$(if $(filter flat,$(2)),$(VIEW_PORTS_FLAT_$(1))) \
	SDC_FILES="$($(1)_SDC)" \
	MACRO_LIBS="$(call macro_libs,$(if $(filter flat,$(2)),$(VIEW_PORTS_MACROS_$(1)),$($(1)_MACROS)))" \
	MACRO_LEFS="$(call macro_lefs,$(if $(filter flat,$(2)),$(VIEW_PORTS_MACROS_$(1)),$($(1)_MACROS))) \
	  $(if $(filter view,$(2)),$(BUILD)/$(1)/views/$(call level_top,$(1)).lef)" \
	$$(call layout_check,scripts/port_timing.tcl,$(VIEW_PORTS)/$(1)/logs/$(2)_$(3).log)
endef

$(foreach level,$(VIEW_PORTS_LEVELS),$(foreach model,flat view,$(foreach corner,slow fast, \
  $(eval $(call view_ports_session,$(level),$(model),$(corner))))))

# $(1) level: the table of both corners
define view_ports_level
view-ports-$(1): $(foreach model,flat view,$(foreach corner,slow fast,$(VIEW_PORTS)/$(1)/$(model)_$(corner).txt)) \
    $(call stamp,scripts/port_compare.py)
	@python3 scripts/port_compare.py --folder $(VIEW_PORTS)/$(1) --limit $(VIEW_PORTS_LIMIT) \
	  > $(VIEW_PORTS)/$(1)/compare.rpt; status=$$$$?; cat $(VIEW_PORTS)/$(1)/compare.rpt; exit $$$$status

.PHONY: view-ports-$(1)
endef

$(foreach level,$(VIEW_PORTS_LEVELS),$(eval $(call view_ports_level,$(level))))

view-ports: view-ports-ste_tile view-ports-ste_trk
