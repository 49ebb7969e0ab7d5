# FLAT TIMING
# The top's netlist and the slice's netlist are read together, so the eight slices are timed with their cells
# inside, each slice annotated from the slice's SPEF under its own instance path. One OpenSTA session runs per
# mode and corner, so `make -j2 flat-timing` runs two sessions at a time.
FLAT_DIR ?= $(BUILD)/flat
STA ?= sta
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_SLICE_NETLIST ?= $(SLICE_VIEWS)/pf_slice.v
FLAT_SLICE_SPEF_slow ?= $(SLICE_VIEWS)/pf_slice_slow.spef
FLAT_SLICE_SPEF_fast ?= $(SLICE_VIEWS)/pf_slice_fast.spef

# The kit has one set of extraction rules, so the top's one SPEF serves both corners until the flow writes
# one per corner.
FLAT_TOP_SPEF_slow ?= $(TOP_RESULTS)/6_final.spef
FLAT_TOP_SPEF_fast ?= $(TOP_RESULTS)/6_final.spef

# Liberty of a corner: every cell group in all three flavours, then both SRAMs
FLAT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_libs = $(foreach flavor,RVT LVT SLVT,$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_,AO_$(flavor)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz OA_$(flavor)_$(1)_nldm_211120.lib.gz SEQ_$(flavor)_$(1)_nldm_220123.lib \
  SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz)) $(FLAT_LIB_DIR)/fakeram7_128x64.lib $(FLAT_LIB_DIR)/fakeram_256x128.lib
FLAT_LIBS_slow := $(call flat_libs,SS)
FLAT_LIBS_fast := $(call flat_libs,FF)

# Each session prints one result line per item and a verdict line. A run passes only with exit status 0, every
# expected result line present and the verdict PASSED. A development run without the top's SPEF can end no
# better than INCOMPLETE.
FLAT_RUNS := func-slow func-fast shift-slow shift-fast
FLAT_ITEMS := 23
FLAT_VERDICT ?= PASSED
flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

# Every run goes to its end even when another fails.
.PHONY: flat-timing flat-timing-dev flat-timing-bad flat-timing-dev-bad $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing:
	$(MAKE) --no-print-directory -k $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(FLAT_DIR)/$*
	@echo "flat timing $*, log in $(FLAT_DIR)/$*/sta.log"
	@status=0; \
	FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_OUT=$(FLAT_DIR)/$* \
	  FLAT_LIBS="$(FLAT_LIBS_$(call flat_corner,$*))" FLAT_SDC=constraints/oxlip_pf.$(call flat_mode,$*).sdc \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(call flat_corner,$*)) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(call flat_corner,$*)) \
	  FLAT_DEV_NO_TOP_SPEF=$(FLAT_DEV_NO_TOP_SPEF) \
	  $(STA) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*/sta.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|SKIP|NOTE) |^session:|^flat timing ' $(FLAT_DIR)/$*/sta.log > $(FLAT_DIR)/$*/result.txt || true; \
	cat $(FLAT_DIR)/$*/result.txt; \
	items=$$(grep -cE '^(PASS|FAIL|SKIP) ' $(FLAT_DIR)/$*/result.txt || true); \
	test "$$items" -eq $(FLAT_ITEMS) || { echo "flat timing $*: $$items result lines, $(FLAT_ITEMS) expected"; exit 1; }; \
	test "$$(tail -1 $(FLAT_DIR)/$*/result.txt | cut -d ' ' -f 1-5)" = \
	  "flat timing $(call flat_mode,$*) $(call flat_corner,$*): $(FLAT_VERDICT)" \
	  || { echo "flat timing $*: no $(FLAT_VERDICT) verdict"; exit 1; }; \
	test $$status -eq $(if $(filter PASSED,$(FLAT_VERDICT)),0,2)

# DEVELOPMENT RUN ON THE UNROUTED TOP
# The top before detailed routing has no SPEF, so its own nets go unannotated and the run can't pass. Its
# netlist is written from the DEF, without taps, fill and decap, which have no Liberty view. The default is
# the top after global routing, since with propagated clocks a top without its tree shows only the clock
# port's load.
FLAT_DEV_DEF ?= $(BUILD)/betop/pnr/oxlip_pf/results/asap7/oxlip_pf/base/5_1_grt.def
FLAT_DEV_NETLIST := $(FLAT_DIR)/dev/$(basename $(notdir $(FLAT_DEV_DEF))).v
FLAT_LEFS := $(PNR_TECH_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(SLICE_VIEWS)/pf_slice.lef

$(FLAT_DEV_NETLIST): $(FLAT_DEV_DEF) scripts/def_netlist.tcl
	@mkdir -p $(@D)
	LEFS="$(FLAT_LEFS)" DEF=$< NETLIST=$@ $(OPENROAD) -no_splash -threads 1 -exit scripts/def_netlist.tcl \
	  > $(@D)/netlist.log 2>&1
	test -s $@

flat-timing-dev: $(FLAT_DEV_NETLIST)
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_DIR)/dev FLAT_TOP_NETLIST=$(FLAT_DEV_NETLIST) \
	  FLAT_TOP_SPEF_slow= FLAT_TOP_SPEF_fast= FLAT_DEV_NO_TOP_SPEF=1 FLAT_VERDICT=INCOMPLETE

# BAD INPUT
# A copy of the slice's slow SPEF in which the wire into the D pin of the dmd_valid[0] port register has its
# resistance multiplied by 100000 must fail setup inside every slice. A wire wholly inside the slice is
# chosen, so that only the slice's SPEF can carry the fault.
FLAT_BAD_LOAD ?= dmd_valid_q[0]$$_DFF_P_/D
FLAT_BAD_FACTOR ?= 100000
flat-timing-bad:
	@mkdir -p $(FLAT_DIR)/bad
	$(PYTHON) scripts/spef_scale_net.py $(FLAT_SLICE_SPEF_slow) $(FLAT_DIR)/bad/pf_slice_slow.spef $(FLAT_BAD_FACTOR) \
	  --load '$(FLAT_BAD_LOAD)'
	@if $(MAKE) --no-print-directory flat-timing-func-slow FLAT_DIR=$(FLAT_DIR)/bad \
	  FLAT_SLICE_SPEF_slow=$(FLAT_DIR)/bad/pf_slice_slow.spef > $(FLAT_DIR)/bad/make.log 2>&1; then \
	  echo "flat timing passed a slice SPEF with a scaled net"; exit 1; fi
	grep -E '^FAIL setup u_slice[0-7] ' $(FLAT_DIR)/bad/make.log
	test $$(grep -cE '^FAIL setup u_slice[0-7] ' $(FLAT_DIR)/bad/make.log) -eq 8
	grep -E '^flat timing func slow: FAILED' $(FLAT_DIR)/bad/make.log

flat-timing-dev-bad: $(FLAT_DEV_NETLIST)
	$(MAKE) --no-print-directory flat-timing-bad FLAT_DIR=$(FLAT_DIR)/dev FLAT_TOP_NETLIST=$(FLAT_DEV_NETLIST) \
	  FLAT_TOP_SPEF_slow= FLAT_TOP_SPEF_fast= FLAT_DEV_NO_TOP_SPEF=1 FLAT_VERDICT=INCOMPLETE
