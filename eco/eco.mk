# STALE-MAP REFRESH ECO
# The frozen sources stay as they are. The ECO builds from a copy under $(ECO_DIR)/tree with the patches of
# eco/ applied in the order rtl, model, tb. A patch that is not there yet is left out.
ECO_DIR := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
STAMP_FILES_eco-tree := $(shell find rtl tb model tests designs constraints -type f -not -path '*/__pycache__/*' \
  | LC_ALL=C sort) $(ECO_PATCHES) eco/apply_patches.sh eco/eco.mk

$(ECO_DIR)/tree.done: $(call content_stamp,eco-tree)
	@mkdir -p $(@D)
	rm -f $@
	eco/apply_patches.sh $(ECO_TREE) $(ECO_DIR)/patch.log $(ECO_PATCHES)
	touch $@

# ECO DESIGN DESCRIPTIONS
# The frozen descriptions with every source, bench file, test input and the model read from the tree.
$(ECO_DIR)/designs/%.json: $(ECO_DIR)/tree.done eco/eco_design.py
	@mkdir -p $(@D)
	$(PYTHON) eco/eco_design.py $(ECO_TREE) $(ECO_TREE)/designs/$*.json $@

.PHONY: eco-tree
eco-tree: $(ECO_DIR)/designs/pf_slice.json $(ECO_DIR)/designs/oxlip_pf.json

# A copy of the RTL patch with one context line changed must fail to apply and leave no tree.
.PHONY: eco-tree-bad
eco-tree-bad:
	@mkdir -p $(ECO_DIR)/bad
	sed '0,/^ ./s/^\( .*\)$$/\1 changed/' eco/rtl.patch > $(ECO_DIR)/bad/rtl.patch
	! cmp -s eco/rtl.patch $(ECO_DIR)/bad/rtl.patch
	if eco/apply_patches.sh $(ECO_DIR)/bad/tree $(ECO_DIR)/bad/patch.log $(ECO_DIR)/bad/rtl.patch \
	  > $(ECO_DIR)/bad/apply.log 2>&1; then echo "eco-tree applied a patch whose context is wrong"; exit 1; fi
	grep -E 'does not apply' $(ECO_DIR)/bad/apply.log
	test ! -e $(ECO_DIR)/bad/tree

# FOUR-STATE RESET SIMULATION OF THE ECO RTL
.PHONY: eco-four-state
eco-four-state: eco-tree
	$(MAKE) --no-print-directory four-state FOUR_STATE_RTL_DIR=$(ECO_TREE)/rtl FOUR_STATE_DIR=$(ECO_DIR)/four_state

# RING ACCESSES ACROSS CORE RESETS ON THE ECO RTL
.PHONY: eco-ring-reset
eco-ring-reset: eco-tree
	$(MAKE) --no-print-directory ring-reset RING_RESET_RTL_DIR=$(ECO_TREE)/rtl RING_RESET_DIR=$(ECO_DIR)/ring_reset
