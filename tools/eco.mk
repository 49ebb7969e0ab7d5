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
