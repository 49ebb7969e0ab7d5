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

%/cells/cells.f: $(SCAN_SIM_KIT_FILES)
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

# $(call run_scan_sim,NETLISTS,DIR,BENCH,LENGTHS,CELLS): the run passes only with exit status 0 and a result
# line that ends in BENCH PASS. LENGTHS is a shell command that prints the +chainN=LENGTH arguments.
define run_scan_sim
	@mkdir -p $(2)
	@echo "scan shift simulation of $(1), log in $(2)/sim.log"
	@chains=$$($(4)); \
	test -n "$$chains" || { echo "no chain lengths in the stitching reports"; exit 1; }; \
	status=0; \
	poppy sim -f $(5) $(SCAN_SIM_MACROS) $(1) $(3) \
	  --top $(basename $(notdir $(3))) -nospecify --timescale 1ns/1ps --seed 1 --threads $(SCAN_SIM_THREADS) \
	  --build-threads $(SCAN_SIM_THREADS) --cache $(2)/cache $$chains > $(2)/sim.log 2>&1 || status=$$?; \
	grep -E '^chain [0-9]|scan flush:' $(2)/sim.log || tail -20 $(2)/sim.log; \
	test $$status -eq 0 && grep -q '^scan flush: .*BENCH PASS$$' $(2)/sim.log
endef

.PHONY: scan-sim-slice scan-sim-slice-bad
SCAN_SIM_SLICE_LENGTHS = awk '/^chain [0-9]+ /{ printf "+chain%s=%s ", $$2, $$4 }' $(SCAN_SIM_CHAINS)
scan-sim-slice: $(SCAN_SIM_DIR)/cells/cells.f
	$(call run_scan_sim,$(SCAN_SIM_NETLIST),$(SCAN_SIM_DIR)/$(SCAN_SIM_RUN),tests/scan/pf_slice_scan_tb.sv,$(SCAN_SIM_SLICE_LENGTHS),$(SCAN_SIM_DIR)/cells/cells.f)

# A copy of the netlist with one chain link cut must fail the flush.
scan-sim-slice-bad: $(SCAN_SIM_DIR)/cells/cells.f
	@mkdir -p $(SCAN_SIM_DIR)/bad
	tclsh tests/scan/break_link.tcl $(SCAN_SIM_NETLIST) $(SCAN_SIM_DIR)/bad/pf_slice_cut.v 1000
	@if $(MAKE) --no-print-directory scan-sim-slice SCAN_SIM_NETLIST=$(SCAN_SIM_DIR)/bad/pf_slice_cut.v \
	  SCAN_SIM_RUN=bad > $(SCAN_SIM_DIR)/bad/make.log 2>&1; then \
	  echo "the scan flush passed a netlist with a cut chain"; exit 1; fi
	grep -E '^chain [0-9]+: .* [1-9][0-9]* misses' $(SCAN_SIM_DIR)/bad/make.log

# TOP
# The top's netlist runs with the slice's netlist under its eight slices. Chains 3i to 3i+2 run through
# u_slice<i> and take their lengths from the slice's stitching report, chains 24 to 26 from the top's. All
# 27 lengths must be found.
SCAN_SIM_TOP_DIR ?= $(BUILD)/scan_sim_top
SCAN_SIM_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_SIM_TOP_CHAINS ?= $(TOP_REPORTS)/scan_chains.rpt
SCAN_SIM_TOP_RUN ?= good
SCAN_SIM_TOP_LENGTHS = { awk '/^chain [0-2] [a-z_]+ [0-9]+ flops/{ for (slice = 0; slice < 8; slice++) \
  printf "+chain%d=%s ", 3 * slice + $$2, $$4 }' $(SCAN_SIM_CHAINS); \
  awk '/^chain 2[4-6] [a-z_]+ [0-9]+ flops/{ printf "+chain%s=%s ", $$2, $$4 }' $(SCAN_SIM_TOP_CHAINS); } | \
  awk '{ print } END { if (NF != 27) { print "27 chain lengths expected, found " NF > "/dev/stderr"; exit 1 } }'

.PHONY: scan-sim-top scan-sim-top-bad
scan-sim-top: $(SCAN_SIM_TOP_DIR)/cells/cells.f $(SCAN_SIM_TOP_NETLIST) $(SCAN_SIM_NETLIST)
	$(call run_scan_sim,$(SCAN_SIM_TOP_NETLIST) $(SCAN_SIM_NETLIST),$(SCAN_SIM_TOP_DIR)/$(SCAN_SIM_TOP_RUN),\
	  tests/scan/oxlip_pf_scan_tb.sv,$(SCAN_SIM_TOP_LENGTHS),$(SCAN_SIM_TOP_DIR)/cells/cells.f)

# A copy of the top's netlist with one link of its own chains cut must fail the flush.
scan-sim-top-bad: $(SCAN_SIM_TOP_DIR)/cells/cells.f $(SCAN_SIM_TOP_NETLIST)
	@mkdir -p $(SCAN_SIM_TOP_DIR)/bad
	tclsh tests/scan/break_link.tcl $(SCAN_SIM_TOP_NETLIST) $(SCAN_SIM_TOP_DIR)/bad/oxlip_pf_cut.v 1000
	@if $(MAKE) --no-print-directory scan-sim-top SCAN_SIM_TOP_NETLIST=$(SCAN_SIM_TOP_DIR)/bad/oxlip_pf_cut.v \
	  SCAN_SIM_TOP_RUN=bad > $(SCAN_SIM_TOP_DIR)/bad/make.log 2>&1; then \
	  echo "the scan flush passed a top netlist with a cut chain"; exit 1; fi
	grep -E '^chain [0-9]+: .* [1-9][0-9]* misses' $(SCAN_SIM_TOP_DIR)/bad/make.log
