# ==============================================================================
# view_check.mk : a new tile's views against release 1.0's tile
# ==============================================================================

.PHONY: view-check-ste_tile view-check-ste_tile_lp

# A new tile's views are bound into the routed block only once they hold the
# top's timing as release 1.0's tile left it. Each routed tile (its final
# database and SPEF, propagated clocks, the func mode's constraints as the
# views are written) gives the early and late clock arrival at every port
# register, one corner a session: at FF no input-port register may see the
# clock later, and no output-port register earlier, than in release 1.0's
# tile, at SS every port register lies within 10 ps of it, and every
# capacitance figure of clk_core and clk_ring in the Liberty views of all three
# corners lies within 1 fF. Like the other hierarchy checks, these read the
# levels' files as they stand and never rebuild them; a missing input, an
# unparsed line, a register or port that cannot be matched, or any violation
# fails.
#
# Seen to fail: release 1.0's arrivals against a copy with the clock of one
# input-port register 2 ps later at FF, and its views against a copy with the
# clk_core capacitance of the fast view 2 fF higher.
VIEW_CHECK             := $(BUILD)/checks/view_check
VIEW_CHECK_REFERENCE   := ste_tile
VIEW_CHECK_CORNERS     := fast slow
VIEW_CHECK_VIEWS       := slow typical fast
VIEW_CHECK_SLOW_WINDOW := 10
VIEW_CHECK_CAPACITANCE := 1

$(eval $(call read_stamp_rule,checks/view_check))

view_check_inputs = $(call read_stamp,$(1),checks/view_check)
view_check_views  = $(foreach corner,$(VIEW_CHECK_VIEWS),$(BUILD)/$(1)/views/$(call level_top,$(1))_$(corner).lib)

# $(1) level, $(2) corner: $(VIEW_CHECK)/LEVEL/CORNER.txt
define view_check_session
$(VIEW_CHECK)/$(1)/$(2).txt: $(call view_check_inputs,$(BUILD)/$(1)/$($(1)_VIEWS_STAGE).odb $(BUILD)/$(1)/final.spef) \
    $(call stamp,$($(1)_SDC) scripts/port_register_clocks.tcl flow/common/stage.tcl)
	mkdir -p $(VIEW_CHECK)/$(1)/logs
	LEVEL=$(call level_top,$(1)) STAGE=view_check PREVIOUS=$($(1)_VIEWS_STAGE) RESULTS=$(BUILD)/$(1) \
	SIGNOFF_MODE=func SDC_FOR_VIEWS=1 CLOCKS_LEVEL=$(1) CLOCKS_CORNER=$(2) CLOCKS_OUT=$$@ \
	SDC_FILES="$($(1)_SDC)" \
	MACRO_LIBS="$(call macro_libs,$($(1)_MACROS))" \
	MACRO_LEFS="$(call macro_lefs,$($(1)_MACROS))" \
	$$(call layout_check,scripts/port_register_clocks.tcl,$(VIEW_CHECK)/$(1)/logs/$(2).log)
endef

$(foreach level,ste_tile ste_tile_lp,$(foreach corner,$(VIEW_CHECK_CORNERS), \
  $(eval $(call view_check_session,$(level),$(corner)))))

# $(1) level: the report $(VIEW_CHECK)/LEVEL.rpt against the reference tile
define view_check_level
view-check-$(1): $(foreach level,$(VIEW_CHECK_REFERENCE) $(1),$(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK)/$(level)/$(corner).txt)) \
    $(call view_check_inputs,$(call view_check_views,$(VIEW_CHECK_REFERENCE)) $(call view_check_views,$(1))) \
    $(call stamp,scripts/view_check.py)
	@python3 scripts/view_check.py \
	  --reference-arrivals $(VIEW_CHECK)/$(VIEW_CHECK_REFERENCE) --new-arrivals $(VIEW_CHECK)/$(1) \
	  --reference-views $(BUILD)/$(VIEW_CHECK_REFERENCE)/views --new-views $(BUILD)/$(1)/views \
	  --cell $(call level_top,$(1)) --slow-window $(VIEW_CHECK_SLOW_WINDOW) \
	  --capacitance-limit $(VIEW_CHECK_CAPACITANCE) > $(VIEW_CHECK)/$(1).rpt; \
	  status=$$$$?; \
	  sed -n '1,/^Largest capacitance/p' $(VIEW_CHECK)/$(1).rpt; \
	  grep '^FAIL' $(VIEW_CHECK)/$(1).rpt | head -20; \
	  echo "Full report: $(VIEW_CHECK)/$(1).rpt"; tail -1 $(VIEW_CHECK)/$(1).rpt; exit $$$$status
endef

$(foreach level,ste_tile ste_tile_lp,$(eval $(call view_check_level,$(level))))
