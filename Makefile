# Oxlip-PF build. Every stage writes under build/ and redoes when the content of its inputs changes.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 4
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
	signoff run signoff/oxlip_pf.toml --only mutants --out $(BUILD)/signoff/mutants-oxlip_pf

-include tools/synth.mk
-include tools/four_state.mk
-include tools/pnr.mk
-include flow/flow.mk

# CONTINUOUS INTEGRATION
CI_STEPS ?= model four-state test-top test-slice
.PHONY: ci
ci:
	scripts/ci_steps.sh $(CI_STEPS)

.PHONY: help
help:
	@echo "make model | test | mutants | synth | eqcheck | floorplan | place | early | check-floorplan | ci | signoff"
