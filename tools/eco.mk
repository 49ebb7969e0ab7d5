# STALE-MAP REFRESH ECO: SYNTHESIS AND SCAN SHIFT SIMULATION (gatesyn, poppy)

# SYNTHESIS
# The patched slice from the ECO tree, with the frozen slice's script, settings and constraints. Its sources
# are read from the ECO design description once eco-tree has written it, so the netlist is made by a second
# make call.
ECO_SYNTH_DIR := $(BUILD)/eco/synth
ECO_SLICE_DESIGN := $(BUILD)/eco/designs/pf_slice.json
ECO_SLICE_RTL = $(if $(wildcard $(ECO_SLICE_DESIGN)),$(shell $(PYTHON) -c "import json; files = \
  json.load(open('$(ECO_SLICE_DESIGN)'))['files']; print(' '.join(sorted(files, key=lambda f: not f.endswith('/pf_pkg.sv'))))"))
STAMP_FILES_synth-slice-eco = $(ECO_SLICE_RTL) constraints/pf_slice.func.sdc constraints/pf_slice.shared.sdc \
  tools/synth.tcl tools/synth.mk tools/eco.mk

.PHONY: synth-slice-eco
synth-slice-eco: eco-tree
	$(MAKE) --no-print-directory $(ECO_SYNTH_DIR)/pf_slice/pf_slice.v

$(ECO_SYNTH_DIR)/pf_slice/pf_slice.v: $(call content_stamp,synth-slice-eco)
	@test -n "$(ECO_SLICE_RTL)" || { echo "no sources in $(ECO_SLICE_DESIGN)"; exit 1; }
	$(call run_synthesis,pf_slice,constraints/pf_slice.func.sdc,,$(ECO_SLICE_RTL))

# SCAN SHIFT SIMULATION
# The frozen slice's flush, run on the ECO slice's netlist with the chain lengths of the ECO's own stitching
# report, and its bad case with one link of the ECO netlist cut.
ECO_SCAN_SIM = SCAN_SIM_NETLIST=$(ECO_SLICE_RESULTS)/6_final.v SCAN_SIM_CHAINS=$(ECO_SLICE_REPORTS)/scan_chains.rpt \
  SCAN_SIM_DIR=$(BUILD)/eco/scan_sim

.PHONY: scan-sim-slice-eco scan-sim-slice-eco-bad
scan-sim-slice-eco:
	@test -s $(ECO_SLICE_RESULTS)/6_final.v || { echo "no ECO slice netlist; run make eco-slice"; exit 1; }
	$(MAKE) --no-print-directory scan-sim-slice $(ECO_SCAN_SIM)
scan-sim-slice-eco-bad:
	@test -s $(ECO_SLICE_RESULTS)/6_final.v || { echo "no ECO slice netlist; run make eco-slice"; exit 1; }
	$(MAKE) --no-print-directory scan-sim-slice-bad $(ECO_SCAN_SIM)

# The top's flush of all 27 chains, run on the top's netlist (the ECO does not edit it) with the ECO slice's
# netlist under its eight slices and the slice chains' lengths from the ECO's stitching report, and its bad
# case with one link of the top's own chains cut.
ECO_SCAN_SIM_TOP = SCAN_SIM_NETLIST=$(ECO_SLICE_RESULTS)/6_final.v SCAN_SIM_CHAINS=$(ECO_SLICE_REPORTS)/scan_chains.rpt \
  SCAN_SIM_TOP_DIR=$(BUILD)/eco/scan_sim_top

.PHONY: scan-sim-top-eco scan-sim-top-eco-bad
scan-sim-top-eco: gds-top-eco
	@test -s $(ECO_SLICE_RESULTS)/6_final.v || { echo "no ECO slice netlist; run make eco-slice"; exit 1; }
	$(MAKE) --no-print-directory scan-sim-top $(ECO_SCAN_SIM_TOP)
scan-sim-top-eco-bad: gds-top-eco
	@test -s $(ECO_SLICE_RESULTS)/6_final.v || { echo "no ECO slice netlist; run make eco-slice"; exit 1; }
	$(MAKE) --no-print-directory scan-sim-top-bad $(ECO_SCAN_SIM_TOP)

# EQUIVALENCE WITH CTRL[7] CLEAR
# The specification says that with CTRL[7] clear the ECO slice behaves exactly as the frozen one. A copy of
# the patched RTL with the one line that drives refresh_en from CTRL[7] tied low instead is synthesized with
# the frozen slice's script and settings, and proved equal to the frozen RTL. Between the copy and the ECO
# RTL only that line differs (the recipe fails unless it finds it exactly once), so the proof holds in every
# cycle in which CTRL[7] is clear. The bad case proves the ECO netlist itself, which can refresh, against the
# frozen RTL: it must not pass.
ECO_CLEAR_DIR := $(BUILD)/eco/clear
ECO_CLEAR_LINE := assign refresh_en = spare_q;

.PHONY: eco-clear-equiv eco-clear-equiv-bad
eco-clear-equiv: synth-slice-eco
	rm -rf $(ECO_CLEAR_DIR)/rtl
	@mkdir -p $(ECO_CLEAR_DIR)/rtl
	cp $(ECO_SLICE_RTL) $(ECO_CLEAR_DIR)/rtl/
	test "$$(grep -cxF '  $(ECO_CLEAR_LINE)' $(ECO_CLEAR_DIR)/rtl/pf_slice_regs.sv)" = 1
	sed -i "s/^  $(ECO_CLEAR_LINE)\$$/  assign refresh_en = 1'b0;  \/\/ proof copy: CTRL[7] clear/" \
	  $(ECO_CLEAR_DIR)/rtl/pf_slice_regs.sv
	test "$$(diff $(ECO_TREE)/rtl/pf_slice_regs.sv $(ECO_CLEAR_DIR)/rtl/pf_slice_regs.sv | grep -c '^[<>]')" = 2
	$(MAKE) --no-print-directory $(ECO_CLEAR_DIR)/synth/pf_slice/pf_slice.v
	bash tools/eqcheck.sh pf_slice $(ECO_CLEAR_DIR)/synth/pf_slice/pf_slice.v $(ECO_CLEAR_DIR)/synth/pf_slice/hints \
	  $(ECO_CLEAR_DIR)/eqcheck $(ASAP7_LIB_DIR) $(THREADS) -- $(SYNTH_SLICE_RTL)
	@echo "PASS eco_clear_equiv: the ECO slice with CTRL[7] clear equals the frozen RTL"

ECO_CLEAR_RTL = $(if $(wildcard $(ECO_CLEAR_DIR)/rtl/pf_pkg.sv),$(ECO_CLEAR_DIR)/rtl/pf_pkg.sv \
  $(filter-out %/pf_pkg.sv,$(foreach f,$(ECO_SLICE_RTL),$(ECO_CLEAR_DIR)/rtl/$(notdir $(f)))))
$(ECO_CLEAR_DIR)/synth/pf_slice/pf_slice.v: $(ECO_CLEAR_DIR)/rtl/pf_slice_regs.sv
	@test -n "$(ECO_CLEAR_RTL)" || { echo "no proof copy in $(ECO_CLEAR_DIR)/rtl"; exit 1; }
	$(call run_synthesis,pf_slice,constraints/pf_slice.func.sdc,,$(ECO_CLEAR_RTL))

eco-clear-equiv-bad: synth-slice-eco
	@mkdir -p $(ECO_CLEAR_DIR)
	if bash tools/eqcheck.sh pf_slice $(ECO_SYNTH_DIR)/pf_slice/pf_slice.v $(ECO_SYNTH_DIR)/pf_slice/hints \
	  $(ECO_CLEAR_DIR)/eqcheck_bad $(ASAP7_LIB_DIR) $(THREADS) -- $(SYNTH_SLICE_RTL) > $(ECO_CLEAR_DIR)/bad.log 2>&1; \
	  then echo "the ECO netlist, which can refresh, was proved equal to the frozen RTL"; exit 1; fi
	tail -5 $(ECO_CLEAR_DIR)/bad.log
