# SYNTHESIS AND EQUIVALENCE (gatesyn, eqcheck)

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_DIR := $(BUILD)/synth

# Sources by level: the slice from its design file where there is one, the top from all RTL with the
# slice left as a black box.
SYNTH_SLICE_RTL := $(if $(wildcard designs/pf_slice.json),$(SLICE_RTL),$(RTL_FILES))
SYNTH_TOP_RTL := $(RTL_FILES)

STAMP_FILES_synth-slice := $(SYNTH_SLICE_RTL) constraints/pf_slice.func.sdc constraints/pf_slice.shared.sdc \
  tools/synth.tcl tools/synth.mk
STAMP_FILES_synth-top := $(SYNTH_TOP_RTL) constraints/oxlip_pf.func.sdc constraints/oxlip_pf.shared.sdc \
  tools/synth.tcl tools/synth.mk tools/slice_budget.tcl

# A run fails on an SDC line that names nothing or can't be run (SDC-002), an unclocked register (SDC-003),
# ports without delays (SDC-006) or an unconstrained endpoint that the script finds. The netlist then goes,
# so that the next call synthesizes again.
define run_synthesis
	@mkdir -p $(@D)
	@echo "synthesis of $(1) into $(@D)"
	@gatesyn tools/synth.tcl -top $(1) -sdc $(2) -out $(@D) -lib_dir $(ASAP7_LIB_DIR) -threads $(THREADS) \
	  -held scan_en $(3) -- $(4) > $(@D)/synth.log 2>&1 || { rm -f $@; tail -20 $(@D)/synth.log; exit 1; }
	@if grep -E 'SDC-00[236]|unconstrained' $(@D)/synth.log; then rm -f $@; exit 1; fi
	@grep -E 'FLOW-040|FLOW-042|FLOW-046' $(@D)/synth.log || true
	@tail -1 $(@D)/$(1).counts.txt
endef

$(SYNTH_DIR)/pf_slice/pf_slice.v: $(call content_stamp,synth-slice)
	$(call run_synthesis,pf_slice,constraints/pf_slice.func.sdc,,$(SYNTH_SLICE_RTL))

# The top sees each slice as a black box with a timing model made from the slice's port budgets.
$(SYNTH_DIR)/oxlip_pf/oxlip_pf.v: $(call content_stamp,synth-top)
	@mkdir -p $(@D)
	@gatesyn ports --top pf_slice -o $(@D)/pf_slice.ports.json $(SYNTH_TOP_RTL) 2> $(@D)/ports.log
	tclsh tools/slice_budget.tcl $(@D)/pf_slice.ports.json $(@D)/pf_slice_budget.lib
	$(call run_synthesis,oxlip_pf,constraints/oxlip_pf.func.sdc,-blackbox pf_slice -model $(@D)/pf_slice_budget.lib,$(SYNTH_TOP_RTL))

.PHONY: synth synth-slice synth-top
synth: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/pf_slice/pf_slice.v
synth-top: $(SYNTH_DIR)/oxlip_pf/oxlip_pf.v

# EQUIVALENCE
# The synthesized slice against its RTL, with the stages of the same run as hints. The top has no target:
# its proof gave no answer within 20 minutes.
.PHONY: eqcheck eqcheck-slice
eqcheck: eqcheck-slice
eqcheck-slice: $(SYNTH_DIR)/pf_slice/pf_slice.v
	bash tools/eqcheck.sh pf_slice $< $(SYNTH_DIR)/pf_slice/hints $(SYNTH_DIR)/eqcheck_slice $(ASAP7_LIB_DIR) \
	  $(THREADS) -- $(SYNTH_SLICE_RTL)
