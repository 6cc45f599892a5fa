# ==============================================================================
# ste_tile_w256.mk : change 5, the derivative tile on the 64x256 SRAM
# ==============================================================================

w256_stamp = $(foreach file,$(1),$(BUILD)/stamps/$(file).sum)

# ------------------------------------------------------------------------------
# Patched tree
# ------------------------------------------------------------------------------

# Release 1.3's tree with the patches of eco/w256 applied on top, in name
# order, in a copy of its own
W256_TREE    := $(BUILD)/w256/tree
W256_PATCHES := $(sort $(wildcard eco/w256/*.patch))

$(W256_TREE)/applied: $(METAL_TREE)/applied $(call w256_stamp,$(W256_PATCHES))
	rm -rf $(W256_TREE)
	mkdir -p $(W256_TREE)
	cp -r $(addprefix $(METAL_TREE)/,$(ECO_COPIED)) $(W256_TREE)/
	for patch in $(W256_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -d $(W256_TREE) -p1 --batch --forward --silent --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

w256-tree: $(W256_TREE)/applied

.PHONY: w256-tree
