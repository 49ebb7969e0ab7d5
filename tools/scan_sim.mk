# SCAN SHIFT SIMULATION (poppy)

# The laid-out slice netlist runs from an unknown state with the kit's cell models, without delays. The kit
# ships models of its RVT cells only, so the LVT and SLVT ones are renamed copies made at run time, with
# their sequential primitives renamed too. Chain lengths come from the stitching report of the same run.
SCAN_SIM_DIR ?= $(BUILD)/scan_sim
SCAN_SIM_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SCAN_SIM_CHAINS ?= $(SLICE_REPORTS)/scan_chains.rpt
SCAN_SIM_THREADS ?= $(THREADS)
SCAN_SIM_RUN ?= good
SCAN_SIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SIM_KIT_FILES := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
  SEQ_RVT_TT_220101,$(SCAN_SIM_KIT)/asap7sc7p5t_$(group).v)
SCAN_SIM_MACROS := tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv

$(SCAN_SIM_DIR)/cells/cells.f: $(SCAN_SIM_KIT_FILES)
	@mkdir -p $(@D)
	@rm -f $@
	@for file in $(SCAN_SIM_KIT_FILES); do \
	  echo $$file >> $@; \
	  for flavor in L SL; do \
	    copy=$(@D)/$$(basename $$file .v)_$$flavor.v; \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" -e "s/altos_/altos_$${flavor}_/g" $$file > $$copy; \
	    echo $$copy >> $@; \
	  done; \
	done

# The run passes only with exit status 0 and a result line that ends in BENCH PASS.
define run_scan_sim
	@mkdir -p $(2)
	@echo "scan shift simulation of $(1), log in $(2)/sim.log"
	@chains=$$(awk '/^chain [0-9]+ /{ printf "+chain%s=%s ", $$2, $$4 }' $(SCAN_SIM_CHAINS)); \
	test -n "$$chains" || { echo "no chain lengths in $(SCAN_SIM_CHAINS)"; exit 1; }; \
	status=0; \
	poppy sim -f $(SCAN_SIM_DIR)/cells/cells.f $(SCAN_SIM_MACROS) $(1) tests/scan/pf_slice_scan_tb.sv \
	  --top pf_slice_scan_tb -nospecify --timescale 1ns/1ps --seed 1 --threads $(SCAN_SIM_THREADS) \
	  --build-threads $(SCAN_SIM_THREADS) --cache $(2)/cache $$chains > $(2)/sim.log 2>&1 || status=$$?; \
	grep -E '^(chain [0-9]|scan flush:)' $(2)/sim.log || tail -20 $(2)/sim.log; \
	test $$status -eq 0 && grep -q '^scan flush: .*BENCH PASS$$' $(2)/sim.log
endef

.PHONY: scan-sim-slice scan-sim-slice-bad
scan-sim-slice: $(SCAN_SIM_DIR)/cells/cells.f
	$(call run_scan_sim,$(SCAN_SIM_NETLIST),$(SCAN_SIM_DIR)/$(SCAN_SIM_RUN))

# A copy of the netlist with one chain link cut must fail the flush.
scan-sim-slice-bad: $(SCAN_SIM_DIR)/cells/cells.f
	@mkdir -p $(SCAN_SIM_DIR)/bad
	tclsh tests/scan/break_link.tcl $(SCAN_SIM_NETLIST) $(SCAN_SIM_DIR)/bad/pf_slice_cut.v 1000
	@if $(MAKE) --no-print-directory scan-sim-slice SCAN_SIM_NETLIST=$(SCAN_SIM_DIR)/bad/pf_slice_cut.v \
	  SCAN_SIM_RUN=bad > $(SCAN_SIM_DIR)/bad/make.log 2>&1; then \
	  echo "the scan flush passed a netlist with a cut chain"; exit 1; fi
	grep -E 'misses|BENCH FAIL' $(SCAN_SIM_DIR)/bad/make.log
