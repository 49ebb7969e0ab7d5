# Oxlip-PF build. Every stage writes under build/ and redoes when the content of its inputs changes.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 4
SIGNOFF_JOBS ?= 4
PYTHON ?= python3

# CONTENT STAMPS
# $(call content_stamp,NAME,FILES) names a stamp file that is rewritten only when the FILES' content changes,
# so rules that depend on it redo on content, not on dates.
content_stamp = $(BUILD)/stamps/$(1).sha
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(STAMP_FILES_$*) /dev/null | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

RTL_FILES := rtl/pf_pkg.sv $(filter-out rtl/pf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_RTL := rtl/pf_pkg.sv $(shell $(PYTHON) -c "import json;print(' '.join(f for f in json.load(open('designs/pf_slice.json'))['files'] if f!='rtl/pf_pkg.sv'))" 2>/dev/null)

# REFERENCE MODEL
.PHONY: model
model:
	$(PYTHON) -m model selftest
	$(PYTHON) -m model check

# TESTBENCH ON RTL (the sign-off command's bench check, per level)
.PHONY: test test-top test-slice
test: test-top test-slice
test-top:
	signoff run signoff/oxlip_pf.toml --only lock,design,bench --out $(BUILD)/signoff/test-oxlip_pf
test-slice:
	signoff run signoff/pf_slice.toml --only lock,design,bench --out $(BUILD)/signoff/test-pf_slice

.PHONY: mutants
mutants:
	signoff run signoff/oxlip_pf.toml --only mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mutants-oxlip_pf

-include tools/synth.mk
-include tools/four_state.mk
-include tools/ring_reset.mk
-include tools/pnr.mk
-include flow/flow.mk
-include tests/verification.mk
-include scripts/checks.mk
-include scripts/flat.mk
-include flow/handoff.mk
-include eco/eco.mk

# EARLY SIGN-OFF
# Constraints and taps before routing: the slice on its placed DEF, the top on its synthesized netlist.
.PHONY: early early-slice early-top
early: early-slice early-top
early-slice: $(SLICE_RESULTS)/3_place.def
	signoff run signoff/pf_slice.toml --early $< --out $(BUILD)/signoff/early-pf_slice
early-top: $(BUILD)/synth/oxlip_pf/oxlip_pf.v
	signoff run signoff/oxlip_pf.toml --early $< --out $(BUILD)/signoff/early-oxlip_pf

# FLOORPLAN CHECK ON A BAD INPUT
# A copy of the placed slice with dmd_valid[0] moved to the north edge, and one with a spare tie cell moved into
# the ECO room, must each fail the floorplan check.
.PHONY: check-floorplan-bad
check-floorplan-bad: $(SLICE_RESULTS)/3_place.def
	@mkdir -p $(BUILD)/ci
	awk '/^ *- dmd_valid\[0\] \+ NET/ { moving = 1 } \
	  moving && /FIXED/ { sub(/FIXED \( [0-9]+ [0-9]+ \) N/, "FIXED ( 29100 108930 ) S"); moving = 0 } { print }' \
	  $< > $(BUILD)/ci/pf_slice_pin_north.def
	! cmp -s $< $(BUILD)/ci/pf_slice_pin_north.def
	if $(MAKE) --no-print-directory check-floorplan-slice-def \
	  FLOORPLAN_DEF=$(BUILD)/ci/pf_slice_pin_north.def > $(BUILD)/ci/check_bad.log 2>&1; then \
	  echo "the floorplan check passed a pin on the north edge"; exit 1; fi
	grep -E 'FAIL +south_pins' $(BUILD)/ci/check_bad.log
	awk '/^ *- spare_00_tielo / { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 30024 12150 )") } { print }' \
	  $< > $(BUILD)/ci/pf_slice_spare_in_room.def
	! cmp -s $< $(BUILD)/ci/pf_slice_spare_in_room.def
	if $(MAKE) --no-print-directory check-floorplan-slice-def \
	  FLOORPLAN_DEF=$(BUILD)/ci/pf_slice_spare_in_room.def > $(BUILD)/ci/check_spare_bad.log 2>&1; then \
	  echo "the floorplan check passed a spare cell in the ECO room"; exit 1; fi
	grep -E 'FAIL +spare_places .*spare_00_tielo in eco_keepout_0' $(BUILD)/ci/check_spare_bad.log

# A copy of the placed top one grid step wider than twice its height, the outline of release 1.1, must fail.
.PHONY: check-floorplan-top-bad
check-floorplan-top-bad: $(TOP_RESULTS)/3_place.def
	@mkdir -p $(BUILD)/checks
	sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 ) ( 583200 291600 )/DIEAREA ( 0 0 ) ( 583632 291600 )/' $< \
	  > $(BUILD)/checks/oxlip_pf_wide.def
	! cmp -s $< $(BUILD)/checks/oxlip_pf_wide.def
	if LEVEL=oxlip_pf DEF=$(BUILD)/checks/oxlip_pf_wide.def CONFIG=flow/oxlip_pf/config.mk \
	  LEFS="$(PNR_TECH_LEFS) $(SLICE_VIEWS)/pf_slice.lef" $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/checks/floorplan_wide.log 2>&1; then echo "the floorplan check passed a die wider than 2:1"; exit 1; fi
	grep -E '^FAIL +die_outline +die 583.632 x 291.600' $(BUILD)/checks/floorplan_wide.log

.PHONY: check-floorplan-slice-def
check-floorplan-slice-def:
	LEVEL=pf_slice DEF=$(FLOORPLAN_DEF) CONFIG=flow/pf_slice/config.mk LEFS="$(PNR_TECH_LEFS) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef" \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The same check on the routed top, whose repair buffers lengthen the paths from the scan pins.
.PHONY: check-routed-top
check-routed-top: $(TOP_RESULTS)/6_final.def
	LEVEL=oxlip_pf DEF=$< CONFIG=flow/oxlip_pf/config.mk LEFS="$(PNR_TECH_LEFS) $(SLICE_VIEWS)/pf_slice.lef" \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# SIGN-OFF
# Each level is rebuilt to GDS, then judged whole by the sign-off command, the slice first since the top's
# run needs the slice's. The project's own checks cover what the command does not measure. The top's feed
# points must match the routed top's M9 straps.
.PHONY: signoff signoff-slice signoff-top own-checks bump-sources-check
# Whole runs record their figures in runs/signoff.csv (SIGNOFF_RECORD= leaves it alone).
SIGNOFF_RECORD ?= --record
signoff: signoff-slice signoff-top own-checks
	$(MAKE) --no-print-directory signoff-eco
signoff-slice: views-slice
	signoff run signoff/pf_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/pf_slice
signoff-top: gds-top views-slice bump-sources-check | signoff-slice
	signoff run signoff/oxlip_pf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/oxlip_pf
bump-sources-check: $(TOP_RESULTS)/6_final.def
	@mkdir -p $(BUILD)/bumps
	$(PYTHON) scripts/bump_sources.py $< $(BUILD)/bumps/oxlip_pf.bumps.toml
	diff signoff/oxlip_pf.bumps.toml $(BUILD)/bumps/oxlip_pf.bumps.toml
# The ECO: the slice's ECO stage on the frozen routed slice, the top's GDS merged again with it, the whole
# runs of both, which make signoff starts after the frozen ones (one whole run at a time), and the own
# checks on the ECO design.
.PHONY: signoff-eco signoff-slice-eco signoff-top-eco own-checks-eco flat-timing-eco check-slvt-slice-eco
signoff-eco: signoff-slice-eco signoff-top-eco own-checks-eco
signoff-slice-eco: views-slice-eco
	signoff run signoff/pf_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/pf_slice_eco
signoff-top-eco: gds-top-eco | signoff-slice-eco
	signoff run signoff/oxlip_pf_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/oxlip_pf_eco
own-checks-eco: views-slice-eco gds-top-eco
	$(MAKE) -k --no-print-directory eco-four-state eco-ring-reset scan-sim-slice-eco scan-sim-slice-eco-bad scan-sim-top-eco scan-sim-top-eco-bad eco-plan-bad \
	  check-slvt-slice-eco check-spares-slice-eco flat-timing-eco check-eco-top-unchanged check-eco-top-unchanged-bad eco-clear-equiv eco-clear-equiv-bad
# The ECO does not edit the top, so its DEF must equal the frozen top's byte for byte. The sign-off's frozen
# check refuses a start equal to the final layout (signoff/pending), so this comparison stands in for it.
.PHONY: check-eco-top-unchanged check-eco-top-unchanged-bad
ECO_TOP_DEF_UNDER_TEST ?= $(ECO_TOP_RESULTS)/6_final.def
check-eco-top-unchanged: gds-top-eco
	cmp $(TOP_RESULTS)/6_final.def $(ECO_TOP_DEF_UNDER_TEST)
	@echo "PASS eco_top_unchanged: the ECO top's DEF equals the frozen top's"
check-eco-top-unchanged-bad: gds-top-eco
	@mkdir -p $(BUILD)/checks
	sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(ECO_TOP_RESULTS)/6_final.def > $(BUILD)/checks/oxlip_pf_eco_moved.def
	! cmp -s $(ECO_TOP_RESULTS)/6_final.def $(BUILD)/checks/oxlip_pf_eco_moved.def
	if $(MAKE) --no-print-directory check-eco-top-unchanged ECO_TOP_DEF_UNDER_TEST=$(BUILD)/checks/oxlip_pf_eco_moved.def \
	  > $(BUILD)/checks/eco_top_unchanged_bad.log 2>&1; then echo "a changed top DEF passed"; exit 1; fi
check-slvt-slice-eco: views-slice-eco
	$(MAKE) --no-print-directory check-slvt-slice CHECK_SLICE_DEF=$(ECO_SLICE_RESULTS)/6_final.def
flat-timing-eco: views-slice-eco gds-top-eco
	$(MAKE) --no-print-directory -k flat-timing FLAT_DIR=$(BUILD)/eco/flat \
	  FLAT_SLICE_NETLIST=$(ECO_SLICE_VIEWS)/pf_slice.v FLAT_SLICE_SPEF_slow=$(ECO_SLICE_VIEWS)/pf_slice_slow.spef \
	  FLAT_SLICE_SPEF_fast=$(ECO_SLICE_VIEWS)/pf_slice_fast.spef

own-checks: gds-top
	$(MAKE) -k --no-print-directory four-state ring-reset ring-reset-bad scan-sim-slice scan-sim-slice-bad scan-sim-top scan-sim-top-bad \
	  check-floorplan check-floorplan-bad check-floorplan-top-bad check-routed-top check-spares-slice check-slvt check-slvt-bad check-pin-order-bad flat-timing flat-timing-bad \
	  check-clock-top check-clock-top-bad check-trunk-ndr check-trunk-ndr-bad

# CONTINUOUS INTEGRATION
# CI places only the slice, so its SLVT check reads the placed slice.
.PHONY: check-slvt-placed
check-slvt-placed: $(SLICE_RESULTS)/3_place.def
	$(MAKE) --no-print-directory check-slvt-slice check-slvt-bad CHECK_SLICE_DEF=$<

# Groups separated by | run side by side; the steps of a group run in order.
CI_STEPS ?= mutants | coverage | test-top | test-slice | model four-state synth-slice eqcheck-slice place-slice \
  check-floorplan-slice check-floorplan-bad check-slvt-placed early-slice | synth-top early-top | eco-tree-bad \
  eco-clear-equiv eco-clear-equiv-bad | ring-reset ring-reset-bad eco-ring-reset
.PHONY: ci
ci:
	scripts/ci_steps.sh $(subst |,'|',$(CI_STEPS))

.PHONY: help
help:
	@echo "make model | test | mutants | synth | eqcheck | floorplan | place | early | check-floorplan | ci | signoff"
