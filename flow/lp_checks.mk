# ==============================================================================
# lp_checks.mk : release 1.0 tile copy for the lockstep bench
# ==============================================================================

# Release 1.0's tile from the committed RTL, every module renamed, so that
# the lockstep bench runs it beside the low-power tile of the patched tree
LP_REFERENCE := $(BUILD)/lp/reference/rel10_ste_tile.sv

$(LP_REFERENCE): scripts/prefix_modules.py $(ste_tile_RTL)
	@mkdir -p $(@D)
	python3 scripts/prefix_modules.py --prefix rel10_ --out $@ $(ste_tile_RTL)

lp-reference: $(LP_REFERENCE)

# Sign-off of the low-power tile names the copy as a bench file
lp-tree: $(LP_REFERENCE)

.PHONY: lp-reference
