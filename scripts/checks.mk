# OWN CHECKS
# Targets of the specification that the sign-off command does not measure. Each check reads the files it is
# given and fails when one is missing. It builds none of them.
CHECKS_DIR := $(BUILD)/checks
CHECK_CELL_LEFS := $(PNR_TECH_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
CHECK_SLICE_DEF ?= $(SLICE_RESULTS)/6_final.def
CHECK_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
CHECK_SLICE_LEF ?= $(SLICE_VIEWS)/pf_slice.lef

# SLVT SHARE
.PHONY: check-slvt check-slvt-slice check-slvt-top check-slvt-bad
check-slvt: check-slvt-slice check-slvt-top
check-slvt-slice:
	$(PYTHON) scripts/check_slvt.py --level pf_slice --def $(CHECK_SLICE_DEF) --lef $(CHECK_CELL_LEFS)
check-slvt-top:
	$(PYTHON) scripts/check_slvt.py --level oxlip_pf --def $(CHECK_TOP_DEF) --lef $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF)

# A copy of the slice with enough RVT and LVT logic cells turned into their SLVT twins to make 36% SLVT, and
# a DEF that is not there, must both fail.
check-slvt-bad:
	@mkdir -p $(CHECKS_DIR)
	awk 'function logic(master) { return master ~ /_ASAP7_75t_/ && master !~ /^(DECAP|FILLER|TAPCELL)/ } \
	  /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  FNR == NR { if (inside && $$1 == "-" && logic($$3)) { total++; slvt += ($$3 ~ /_SL$$/) } next } \
	  FNR == 1 { convert = int(0.36 * total + 1) - slvt } \
	  inside && $$1 == "-" && logic($$3) && $$3 ~ /_(R|L)$$/ && convert > 0 { sub(/_(R|L) /, "_SL "); convert-- } \
	  { print }' $(CHECK_SLICE_DEF) $(CHECK_SLICE_DEF) > $(CHECKS_DIR)/pf_slice_slvt.def
	! cmp -s $(CHECK_SLICE_DEF) $(CHECKS_DIR)/pf_slice_slvt.def
	if $(PYTHON) scripts/check_slvt.py --level pf_slice --def $(CHECKS_DIR)/pf_slice_slvt.def \
	  --lef $(CHECK_CELL_LEFS) > $(CHECKS_DIR)/slvt_bad.log 2>&1; then \
	  echo "the SLVT check passed a slice of SLVT cells only"; exit 1; fi
	grep -E '^FAIL +slvt_share' $(CHECKS_DIR)/slvt_bad.log
	rm -f $(CHECKS_DIR)/missing.def
	if $(PYTHON) scripts/check_slvt.py --level pf_slice --def $(CHECKS_DIR)/missing.def \
	  --lef $(CHECK_CELL_LEFS) > $(CHECKS_DIR)/slvt_missing.log 2>&1; then \
	  echo "the SLVT check passed a missing DEF"; exit 1; fi
	grep -E '^FAIL +unreadable' $(CHECKS_DIR)/slvt_missing.log

# PIN ORDER
# The floorplan check reads the order of the top's edges from the interface specification. Its bad cases
# start from a copy of the placed top with the pins moved into that order, which must pass both orders. Two
# south pins swapped in it, and a specification whose west table lacks a row, must each fail.
PIN_ORDER_DEF ?= $(TOP_RESULTS)/3_place.def
PIN_ORDER_CHECK = LEVEL=oxlip_pf CONFIG=flow/oxlip_pf/config.mk LEFS="$(PNR_TECH_LEFS) $(CHECK_SLICE_LEF)" \
  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
.PHONY: check-pin-order-bad
check-pin-order-bad:
	@mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/pin_order.txt
	-DEF=$(PIN_ORDER_DEF) EXPECTED_ORDER_FILE=$(CHECKS_DIR)/pin_order.txt $(PIN_ORDER_CHECK) \
	  > $(CHECKS_DIR)/pin_order_placed.log 2>&1
	test -s $(CHECKS_DIR)/pin_order.txt
	$(PYTHON) scripts/reorder_pins.py --def $(PIN_ORDER_DEF) --order $(CHECKS_DIR)/pin_order.txt \
	  --out $(CHECKS_DIR)/oxlip_pf_in_order.def
	$(PYTHON) scripts/reorder_pins.py --def $(PIN_ORDER_DEF) --order $(CHECKS_DIR)/pin_order.txt --swap south 2 3 \
	  --out $(CHECKS_DIR)/oxlip_pf_swapped.def
	-DEF=$(CHECKS_DIR)/oxlip_pf_in_order.def $(PIN_ORDER_CHECK) > $(CHECKS_DIR)/pin_order_good.log 2>&1
	grep -E '^PASS +south_order' $(CHECKS_DIR)/pin_order_good.log
	grep -E '^PASS +west_order' $(CHECKS_DIR)/pin_order_good.log
	if DEF=$(CHECKS_DIR)/oxlip_pf_swapped.def $(PIN_ORDER_CHECK) > $(CHECKS_DIR)/pin_order_swapped.log 2>&1; then \
	  echo "the floorplan check passed two swapped south pins"; exit 1; fi
	grep -E '^FAIL +south_order .* 2 out of place; pin 2 ' $(CHECKS_DIR)/pin_order_swapped.log
	grep -E '^PASS +west_order' $(CHECKS_DIR)/pin_order_swapped.log
	sed '/^   \* - 94$$/,+1d' doc/interface.rst > $(CHECKS_DIR)/interface_short.rst
	! cmp -s doc/interface.rst $(CHECKS_DIR)/interface_short.rst
	if DEF=$(CHECKS_DIR)/oxlip_pf_in_order.def INTERFACE_DOC=$(CHECKS_DIR)/interface_short.rst $(PIN_ORDER_CHECK) \
	  > $(CHECKS_DIR)/pin_order_short.log 2>&1; then \
	  echo "the floorplan check passed a specification with a row missing"; exit 1; fi
	grep -E '^FAIL +pin_order_table' $(CHECKS_DIR)/pin_order_short.log

# TOP CLOCK TREE
# The routed top's core clock against the targets of the specification's "Top clock tree" section, with a
# missed target open only where signoff/pending lists it, and the trunk's nets against their routing rule.
# The bad cases are a copy of the reports with one slice 60 ps after the top's mean and one LVT flop, a
# report that is not there, and a copy of the DEF with the trunk's wires written as taper.
CLOCK_TOP_REPORTS ?= $(TOP_REPORTS)
CLOCK_TOP_CHECK = $(PYTHON) scripts/check_clock_top.py --pending signoff/pending
.PHONY: check-clock-top check-clock-top-bad check-trunk-ndr check-trunk-ndr-bad
check-clock-top: $(TOP_REPORTS)/6_final_clock_figures.rpt
	$(CLOCK_TOP_CHECK) $(addprefix $(CLOCK_TOP_REPORTS)/6_final_,clocks.rpt slice_clocks.rpt clock_figures.rpt)
check-clock-top-bad: $(TOP_REPORTS)/6_final_clock_figures.rpt
	@mkdir -p $(CHECKS_DIR)/clock_top
	cp $(TOP_REPORTS)/6_final_clocks.rpt $(CHECKS_DIR)/clock_top/
	sed '0,/^core_clk slow  u_slice0 .*:/s/:  *[-+][0-9.]*$$/:  +60.0/' $(TOP_REPORTS)/6_final_slice_clocks.rpt \
	  > $(CHECKS_DIR)/clock_top/6_final_slice_clocks.rpt
	sed 's/ LVT [0-9]* / LVT 1 /' $(TOP_REPORTS)/6_final_clock_figures.rpt > $(CHECKS_DIR)/clock_top/6_final_clock_figures.rpt
	if $(CLOCK_TOP_CHECK) $(addprefix $(CHECKS_DIR)/clock_top/6_final_,clocks.rpt slice_clocks.rpt \
	  clock_figures.rpt) > $(CHECKS_DIR)/clock_top_bad.log 2>&1; then echo "the clock check passed a slice at +60 ps"; exit 1; fi
	grep -E '^(FAIL|OPEN) u_slice0 registers \+60.0' $(CHECKS_DIR)/clock_top_bad.log
	grep -E '^FAIL 1 LVT or SLVT' $(CHECKS_DIR)/clock_top_bad.log
	rm -f $(CHECKS_DIR)/clock_top/missing.rpt
	if $(CLOCK_TOP_CHECK) $(CHECKS_DIR)/clock_top/missing.rpt $(addprefix $(CHECKS_DIR)/clock_top/6_final_, \
	  slice_clocks.rpt clock_figures.rpt) > $(CHECKS_DIR)/clock_top_missing.log 2>&1; then \
	  echo "the clock check passed a missing report"; exit 1; fi
	grep -E "^FAIL can't read" $(CHECKS_DIR)/clock_top_missing.log
check-trunk-ndr: $(CHECK_TOP_DEF)
	$(PYTHON) scripts/trunk_ndr.py $(CHECK_TOP_DEF)
check-trunk-ndr-bad: $(CHECK_TOP_DEF)
	@mkdir -p $(CHECKS_DIR)
	awk '/^ *- / { trunk = ($$2 ~ /^clk_trunk_/) } trunk { sub(/ROUTED M6 /, "ROUTED M6 TAPER "); \
	  sub(/ROUTED M7 /, "ROUTED M7 TAPER "); sub(/NEW M6 /, "NEW M6 TAPER "); sub(/NEW M7 /, "NEW M7 TAPER ") } \
	  { print }' $(CHECK_TOP_DEF) > $(CHECKS_DIR)/oxlip_pf_trunk_taper.def
	! cmp -s $(CHECK_TOP_DEF) $(CHECKS_DIR)/oxlip_pf_trunk_taper.def
	if $(PYTHON) scripts/trunk_ndr.py $(CHECKS_DIR)/oxlip_pf_trunk_taper.def > $(CHECKS_DIR)/trunk_ndr_bad.log 2>&1; then \
	  echo "the rule check passed a trunk written as taper"; exit 1; fi
	grep -E '^FAIL 0 of' $(CHECKS_DIR)/trunk_ndr_bad.log
