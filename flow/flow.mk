# LAYOUT FLOW
# Each level runs the flow's stages under build/pnr/LEVEL. A stage redoes when the content of its inputs changes.
PNR_DIR := $(abspath $(BUILD))/pnr
# Each level's layout runs on a fixed thread count, since results repeat exactly only at the same count.
SLICE_PNR_THREADS ?= 4
TOP_PNR_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PNR_TECH_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
# The platform sets its list of barred cells over the design's, so this one goes on the command line. It
# frees the scan flops for sizing and bars DFFHQx4, which has no scan twin. The flow's stage targets named
# together on one command line run one after the other (-j1), also under a parallel make.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile $(PNR_FLOW_VARS) \
  'DONT_USE_CELLS=$(PNR_DONT_USE)'

# OpenSTA's warnings for an SDC object that matches nothing
SDC_UNMATCHED := \[WARNING STA-[0-9]+\] .* not found|STA-0473

# The slice's layout runs on its own SDC, which leaves the scan enable free (flow/pf_slice/pf_slice.sdc).
SLICE_SDC ?= flow/pf_slice/pf_slice.sdc
SLICE_SDC_PARTS ?= constraints/pf_slice.shared.sdc
# The top's layout runs on its own SDC too, which leaves the scan enable free (flow/oxlip_pf/oxlip_pf.sdc).
TOP_SDC ?= flow/oxlip_pf/oxlip_pf.sdc
TOP_SDC_PARTS ?= constraints/oxlip_pf.shared.sdc

define level_dirs
$(1)_WORK := $(PNR_DIR)/$(2)
$(1)_RESULTS := $(PNR_DIR)/$(2)/results/asap7/$(2)/base
$(1)_LOGS := $(PNR_DIR)/$(2)/logs/asap7/$(2)/base
$(1)_REPORTS := $(PNR_DIR)/$(2)/reports/asap7/$(2)/base
endef
$(eval $(call level_dirs,SLICE,pf_slice))
$(eval $(call level_dirs,TOP,oxlip_pf))

SLICE_FLOW = $(ORFS) NUM_CORES=$(SLICE_PNR_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/pf_slice/config.mk WORK_HOME=$(SLICE_WORK) \
  SDC_FILE=$(abspath $(SLICE_SDC)) LEVEL_SDC=$(abspath $(SLICE_SDC))
# The top's core clock runs on the planned trunk (trunk) or on the tree builder's own tree (stock).
TOP_CLOCK_TREE ?= trunk
# The slice's own mean insertion delay of core_clk per corner comes from the routed slice's clock report when a
# top stage runs. It was a fixed 265.0 ps at SS until release 1.1, the figure of an early slice, while the
# routed slice of release 1.1 measured 273.7 ps.
slice_insertion = $(shell awk '/^core_clk slow / { slow = $$9 } /^core_clk fast / { fast = $$9 } \
  END { if (slow != "" && fast != "") printf "slow %s fast %s", slow, fast }' $(SLICE_REPORTS)/6_final_clocks.rpt)
TOP_FLOW = $(ORFS) NUM_CORES=$(TOP_PNR_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/oxlip_pf/config.mk WORK_HOME=$(TOP_WORK) \
  TOP_CLOCK_TREE=$(TOP_CLOCK_TREE) TOP_SLICE_INSERTION='$(slice_insertion)' \
  SDC_FILE=$(abspath $(TOP_SDC)) LEVEL_SDC=$(abspath $(TOP_SDC)) SLICE_VIEWS=$(SLICE_VIEWS)

.PHONY: floorplan place floorplan-slice place-slice floorplan-top place-top check-floorplan
floorplan: floorplan-slice floorplan-top
place: place-slice place-top
floorplan-slice: $(SLICE_RESULTS)/2_floorplan.def
place-slice: $(SLICE_RESULTS)/3_place.def $(PNR_DIR)/pf_slice_placed.png
floorplan-top: $(TOP_RESULTS)/2_floorplan.def
place-top: $(TOP_RESULTS)/3_place.def $(PNR_DIR)/oxlip_pf_placed.png

# SLICE
STAMP_FILES_slice-floorplan = $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_SDC_PARTS) tools/pnr.mk flow/pf_slice/config.mk \
  flow/scripts/slice_size.tcl flow/scripts/slice_pins.tcl flow/scripts/scan_swap.tcl flow/scripts/slice_macros.tcl \
  flow/scripts/slice_keepouts.tcl flow/scripts/slice_pdn.tcl flow/scripts/floorplan_done.tcl
$(call content_stamp,slice-floorplan): $(SLICE_NETLIST) $(SLICE_SDC)

$(SLICE_RESULTS)/2_floorplan.def: $(call content_stamp,slice-floorplan)
	rm -rf $(SLICE_WORK)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth
	! grep -E '$(SDC_UNMATCHED)' $(SLICE_LOGS)/1_synth.log
	. $(SLICE_RESULTS)/floorplan.vars && export DIE_AREA CORE_AREA && $(SLICE_FLOW) do-floorplan

STAMP_FILES_slice-place = tools/pnr.mk flow/pf_slice/config.mk flow/scripts/scan_stitch.tcl flow/scripts/place_done.tcl \
  flow/scripts/spare_cells.tcl
$(SLICE_RESULTS)/3_place.def: $(SLICE_RESULTS)/2_floorplan.def $(call content_stamp,slice-place)
	$(SLICE_FLOW) do-place

# SLICE CLOCK TREE, ROUTING AND FINISH
# Global routing is a target of its own, so that congestion and timing can be judged before the detailed
# route. The finish writes the database, DEF and netlist before extraction, then the GDS.
.PHONY: cts-slice grt-slice route-slice final-slice gds-slice
cts-slice: $(SLICE_RESULTS)/4_cts.odb
grt-slice: $(SLICE_RESULTS)/5_1_grt.odb
route-slice: $(SLICE_RESULTS)/5_route.odb
final-slice: $(SLICE_RESULTS)/6_final.def
gds-slice: $(SLICE_RESULTS)/6_final.gds

STAMP_FILES_slice-cts = tools/pnr.mk flow/pf_slice/config.mk $(SLICE_SDC) $(SLICE_SDC_PARTS) \
  flow/scripts/cts_prepare.tcl flow/scripts/cts_done.tcl flow/scripts/clock_report.tcl
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.def $(call content_stamp,slice-cts)
	$(SLICE_FLOW) do-cts

STAMP_FILES_slice-grt = tools/pnr.mk flow/pf_slice/config.mk flow/scripts/grt_done.tcl
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(call content_stamp,slice-grt)
	$(SLICE_FLOW) do-5_1_grt

STAMP_FILES_slice-route = tools/pnr.mk flow/pf_slice/config.mk
$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb $(call content_stamp,slice-route)
	$(SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

STAMP_FILES_slice-final = tools/pnr.mk flow/pf_slice/config.mk flow/scripts/final_done.tcl flow/scripts/clock_report.tcl
$(SLICE_RESULTS)/6_final.def: $(SLICE_RESULTS)/5_route.odb $(call content_stamp,slice-final)
	$(SLICE_FLOW) do-finish

# The GDS carries a fixed write date, so that a rebuild of the same layout gives the same file.
$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.def scripts/gds_fixed_date.py
	$(SLICE_FLOW) do-gds
	$(PYTHON) scripts/gds_fixed_date.py $@

# SLICE HAND-OFF VIEWS
# Each Liberty view and its SPEF come from a session of their own with only that corner loaded, since with
# both loaded the fast view takes the slow corner's delays. The constraints for the timing model leave out
# set_driving_cell, which the model would count into every arc. Each mode's SDC is written in a session of
# its own, with the port delays referred to the routed tree's mean arrival.
SLICE_VIEWS := $(abspath $(BUILD))/views/pf_slice
SLICE_VIEW_RUN = $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_views.tcl VIEW_DIR=$(SLICE_VIEWS)
SLICE_VIEW_FILES = $(addprefix $(1)/pf_slice,.gds .lef .v _slow.lib _fast.lib _typical.lib _slow.spef _fast.spef \
  .func.sdc .shift.sdc)
.PHONY: views-slice
views-slice: $(call SLICE_VIEW_FILES,$(SLICE_VIEWS))

# $(call slice_view_rules,VIEWS,RESULTS,RUN): the views in VIEWS of the routed slice in RESULTS, each written
# by RUN, a run of the flow on that slice.
define slice_view_rules
$(1)/nodrive/pf_slice.%.sdc: constraints/pf_slice.%.sdc $(SLICE_SDC_PARTS)
	@mkdir -p $$(@D)
	sed '/^set_driving_cell/d' $(SLICE_SDC_PARTS) > $$(@D)/pf_slice.shared.sdc
	sed -e '/^set_driving_cell/d' -e 's|^source constraints/pf_slice.shared.sdc|source $$(@D)/pf_slice.shared.sdc|' $$< > $$@
	! grep -q set_driving_cell $$@ $$(@D)/pf_slice.shared.sdc

# The typical view serves the top's power figures. The platform names its libraries TC.
$(1)/pf_slice_%.lib: $(2)/6_final.def $(1)/nodrive/pf_slice.func.sdc flow/scripts/slice_views.tcl
	$(3) RUN_LOG_NAME_STEM=views_$$* CORNERS=$$* VIEW_KIND=timing VIEW_CORNER=$$* \
	  VIEW_SDC=$(1)/nodrive/pf_slice.func.sdc 'TYPICAL_LIB_FILES=$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)'
$(1)/pf_slice_%.spef: $(1)/pf_slice_%.lib
	test -s $$@

$(1)/pf_slice.%.sdc: $(2)/6_final.def constraints/pf_slice.%.sdc $(SLICE_SDC_PARTS) flow/scripts/slice_views.tcl
	@mkdir -p $$(@D)
	$(3) RUN_LOG_NAME_STEM=views_$$* VIEW_KIND=sdc VIEW_SDC=$(CURDIR)/constraints/pf_slice.$$*.sdc VIEW_OUT=$$@

$(1)/pf_slice.lef: $(2)/6_final.def flow/scripts/slice_views.tcl
	@mkdir -p $$(@D)
	$(3) RUN_LOG_NAME_STEM=views_lef VIEW_KIND=lef VIEW_SDC=$(CURDIR)/constraints/pf_slice.func.sdc VIEW_OUT=$$@

$(1)/pf_slice.v: $(2)/6_final.def
	@mkdir -p $$(@D)
	cp $(2)/6_final.v $$@

$(1)/pf_slice.gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call slice_view_rules,$(SLICE_VIEWS),$(SLICE_RESULTS),$$(SLICE_VIEW_RUN)))

# SLICE VIEWS FOR THE TOP
# The abstract and the timing model come from the placed slice, so the top can be placed before the slice is
# routed. They are estimates for the top's placement only.
$(SLICE_RESULTS)/pf_slice.lef: $(SLICE_RESULTS)/3_place.def
	$(SLICE_FLOW) ABSTRACT_SOURCE=3_place do-generate_abstract

# TOP
# The top takes the slice's routed hand-off views: abstract, GDS and a timing model per corner.
TOP_SLICE_VIEWS := $(addprefix $(SLICE_VIEWS)/pf_slice,.lef .gds _slow.lib _fast.lib)
STAMP_FILES_top-floorplan = $(TOP_NETLIST) $(TOP_SDC) $(TOP_SDC_PARTS) tools/pnr.mk flow/oxlip_pf/config.mk \
  flow/scripts/top_size.tcl flow/scripts/top_pins.tcl flow/scripts/scan_swap.tcl flow/scripts/top_macros.tcl \
  flow/scripts/top_pdn.tcl flow/scripts/floorplan_done.tcl $(TOP_SLICE_VIEWS)
$(call content_stamp,top-floorplan): $(TOP_NETLIST) $(TOP_SDC) $(TOP_SLICE_VIEWS)

$(TOP_RESULTS)/2_floorplan.def: $(call content_stamp,top-floorplan)
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth
	! grep -E '$(SDC_UNMATCHED)' $(TOP_LOGS)/1_synth.log
	. $(TOP_RESULTS)/floorplan.vars && export DIE_AREA CORE_AREA TOP_SLICE_ORIGIN TOP_SLICE_PITCH && \
	  $(TOP_FLOW) do-floorplan

STAMP_FILES_top-place = tools/pnr.mk flow/oxlip_pf/config.mk flow/scripts/top_regions.tcl flow/scripts/place_done.tcl \
  flow/scripts/spare_cells.tcl flow/scripts/top_scan_stitch.tcl flow/scripts/top_place_repair.tcl
$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/2_floorplan.def $(call content_stamp,top-place)
	$(TOP_FLOW) do-place

# TOP CLOCK TREE, ROUTING AND FINISH
# As for the slice: global routing stands alone, so that overflow, congestion and timing are judged before the
# detailed route, and each stage writes its DEF. The GDS merges the slice's GDS.
.PHONY: cts-top grt-top route-top final-top gds-top
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb $(PNR_DIR)/oxlip_pf_grt_congestion.png
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_RESULTS)/6_final.def
gds-top: $(TOP_RESULTS)/6_final.gds $(PNR_DIR)/oxlip_pf_routed.png

# The choice of the core clock's tree (TOP_CLOCK_TREE) is kept in a file of its own, so that the tree stage
# redoes when it changes on the command line.
$(BUILD)/stamps/top-clock-tree.value: FORCE
	@mkdir -p $(@D)
	@echo $(TOP_CLOCK_TREE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

STAMP_FILES_top-cts = tools/pnr.mk flow/oxlip_pf/config.mk $(TOP_SDC) $(TOP_SDC_PARTS) flow/scripts/top_cts_prepare.tcl \
  flow/scripts/top_cts_done.tcl flow/scripts/top_clock_report.tcl flow/scripts/clock_report.tcl \
  flow/scripts/top_clock_trunk.tcl flow/scripts/top_clock_balance.tcl $(BUILD)/stamps/top-clock-tree.value
$(call content_stamp,top-cts): $(BUILD)/stamps/top-clock-tree.value
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.def $(call content_stamp,top-cts)
	$(TOP_FLOW) do-cts

STAMP_FILES_top-grt = tools/pnr.mk flow/oxlip_pf/config.mk flow/scripts/top_grt_prepare.tcl tools/top_route_parts.tcl \
  flow/scripts/top_grt_done.tcl flow/scripts/top_clock_balance.tcl
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call content_stamp,top-grt)
	$(TOP_FLOW) do-5_1_grt

STAMP_FILES_top-route = tools/pnr.mk flow/oxlip_pf/config.mk flow/scripts/top_route_done.tcl
$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb $(call content_stamp,top-route)
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell

# TOP TIMING ECO
# The last setup and hold misses are repaired on the routed database, as a stage of its own that the finish
# takes. Its log is 5_4_eco.log.
.PHONY: eco-top
eco-top: $(TOP_RESULTS)/5_route.odb
STAMP_FILES_top-eco = tools/pnr.mk flow/oxlip_pf/config.mk $(TOP_SDC) $(TOP_SDC_PARTS) flow/scripts/top_route_eco.tcl \
  flow/scripts/top_clock_balance.tcl \
  tools/top_timing_eco.tcl
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(call content_stamp,top-eco)
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  TIMING_ECO_TCL=$(CURDIR)/tools/top_timing_eco.tcl
	test $(TOP_RESULTS)/5_route.odb -nt $(TOP_RESULTS)/5_3_fillcell.odb
	$(TOP_FLOW) do-5_route.sdc

STAMP_FILES_top-final = tools/pnr.mk flow/oxlip_pf/config.mk flow/scripts/top_final_prepare.tcl \
  flow/scripts/top_final_done.tcl
$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/5_route.odb $(call content_stamp,top-final)
	$(TOP_FLOW) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def scripts/gds_fixed_date.py
	$(TOP_FLOW) do-gds
	$(PYTHON) scripts/gds_fixed_date.py $@

# TOP CLOCK FIGURES
# Clock cells, hold buffers, flops by threshold voltage and clock power of the tree, the global route and the
# finish, for judging a clock tree against another (flow/scripts/top_clock_figures.tcl).
.PHONY: clock-figures-top
TOP_CLOCK_FIGURES = $(addprefix $(TOP_REPORTS)/,4_cts_clock_figures.rpt 5_1_grt_clock_figures.rpt 6_final_clock_figures.rpt)
clock-figures-top: $(TOP_CLOCK_FIGURES)
	cat $^
$(TOP_REPORTS)/%_clock_figures.rpt: $(TOP_RESULTS)/%.odb flow/scripts/top_clock_figures.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_clock_figures.tcl RUN_LOG_NAME_STEM=$*_clock_figures \
	  FIGURES_STAGE=$*
	test -s $@

# PICTURES
# The placed layouts are drawn by OpenROAD from their DEF, since it can't read the router's database. The slice
# shows its keep-out regions; the top's unit regions would hide its cells.
$(PNR_DIR)/pf_slice_placed.png: $(SLICE_RESULTS)/3_place.def flow/scripts/picture.tcl flow/scripts/picture_spares.tcl
	LEFS="$(PNR_TECH_LEFS) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef" \
	  DEF=$< IMAGE=$@ CONGESTION_IMAGE=$(@:_placed.png=_rudy.png) SHOW_REGIONS=true QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl
$(PNR_DIR)/oxlip_pf_placed.png: $(TOP_RESULTS)/3_place.def $(SLICE_VIEWS)/pf_slice.lef flow/scripts/picture.tcl \
  flow/scripts/picture_spares.tcl
	LEFS="$(PNR_TECH_LEFS) $(SLICE_VIEWS)/pf_slice.lef" \
	  DEF=$< IMAGE=$@ CONGESTION_IMAGE=$(@:_placed.png=_rudy.png) SHOW_REGIONS=false QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl

$(PNR_DIR)/pf_slice_routed.png: $(SLICE_RESULTS)/6_final.def flow/scripts/picture.tcl flow/scripts/picture_spares.tcl
	LEFS="$(PNR_TECH_LEFS) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef" \
	  DEF=$< IMAGE=$@ CONGESTION_IMAGE=$(@:_routed.png=_routed_rudy.png) SHOW_REGIONS=true QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl
.PHONY: picture-slice
picture-slice: $(PNR_DIR)/pf_slice_routed.png

# The congestion map draws the router's report after its last repair at global route.
$(PNR_DIR)/oxlip_pf_grt_congestion.png: $(TOP_RESULTS)/5_1_grt.odb $(SLICE_VIEWS)/pf_slice.lef flow/scripts/top_congestion_map.tcl
	SLICE_LEF=$(SLICE_VIEWS)/pf_slice.lef tclsh flow/scripts/top_congestion_map.tcl \
	  $(TOP_REPORTS)/congestion_post_recover_power.rpt $(TOP_RESULTS)/5_1_grt.def $@
$(PNR_DIR)/oxlip_pf_routed.png: $(TOP_RESULTS)/6_final.def $(SLICE_VIEWS)/pf_slice.lef flow/scripts/top_picture.tcl \
  flow/scripts/picture_spares.tcl
	LEFS="$(PNR_TECH_LEFS) $(SLICE_VIEWS)/pf_slice.lef" DEF=$< IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/scripts/top_picture.tcl

# FLOORPLAN CHECK
.PHONY: check-floorplan-slice check-floorplan-top
check-floorplan: check-floorplan-slice check-floorplan-top
check-floorplan-slice: $(SLICE_RESULTS)/3_place.def
	LEVEL=pf_slice DEF=$< CONFIG=flow/pf_slice/config.mk LEFS="$(PNR_TECH_LEFS) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef" \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
# The routed slices hold the same spares, frozen and after the ECO.
.PHONY: check-spares-slice check-spares-slice-eco
check-spares-slice:
	LEVEL=pf_slice DEF=$(CHECK_SLICE_DEF) CHECK_PARTS=spares CONFIG=flow/pf_slice/config.mk LEFS="$(PNR_TECH_LEFS) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef" \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
check-spares-slice-eco: views-slice-eco
	$(MAKE) --no-print-directory check-spares-slice CHECK_SLICE_DEF=$(ECO_SLICE_RESULTS)/6_final.def
check-floorplan-top: $(TOP_RESULTS)/3_place.def
	LEVEL=oxlip_pf DEF=$< CONFIG=flow/oxlip_pf/config.mk LEFS="$(PNR_TECH_LEFS) $(SLICE_VIEWS)/pf_slice.lef" \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# SCAN SHIFT SIMULATION
# The simulator's command line stands with the other tools.
-include tools/scan_sim.mk

# STALE-MAP REFRESH ECO
# The frozen slice's routed database is changed by script, not rebuilt. The plan compares the resynthesized
# netlist with the routed one (scripts/eco_patch.py); the patch puts the new cells into the keep-outs and
# routes the touched nets again; the finish repairs timing on the ECO's own cells and writes the database,
# DEF and netlist, then the GDS. The frozen layouts are read, never built, by these rules: a missing one fails
# the rule.
ECO_PNR_DIR := $(abspath $(BUILD))/eco/pnr
ECO_SLICE_RESULTS := $(ECO_PNR_DIR)/pf_slice
ECO_SLICE_REPORTS := $(ECO_SLICE_RESULTS)/reports
ECO_SLICE_FLOW = $(ORFS) NUM_CORES=$(SLICE_PNR_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/pf_slice/config.mk \
  WORK_HOME=$(ECO_SLICE_RESULTS) RESULTS_DIR=$(ECO_SLICE_RESULTS) LOG_DIR=$(ECO_SLICE_RESULTS)/logs \
  REPORTS_DIR=$(ECO_SLICE_REPORTS) OBJECTS_DIR=$(ECO_SLICE_RESULTS)/objects \
  SDC_FILE=$(abspath $(SLICE_SDC)) LEVEL_SDC=$(abspath $(SLICE_SDC))
ECO_LIBERTY = $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,asap7sc7p5t_*_RVT_SS_*.lib* \
  asap7sc7p5t_*_LVT_SS_*.lib* asap7sc7p5t_*_SLVT_SS_*.lib* fakeram7_128x64.lib fakeram_256x128.lib))
# Setup slack that the finish keeps in hand on the ECO's paths, and hold slack below which it repairs hold,
# in ps. Hold takes the frozen flow's margin. Setup keeps twice the frozen flow's, because the ECO's worst
# path starts at a tag SRAM whose timing view is typical only.
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN ?= 10

.PHONY: eco-slice
eco-slice: synth-slice-eco
	$(MAKE) --no-print-directory $(ECO_SLICE_RESULTS)/6_final.gds

STAMP_FILES_eco-frozen-slice = $(addprefix $(SLICE_RESULTS)/6_final,.odb .def .v)
STAMP_FILES_eco-plan = $(ECO_SYNTH_DIR)/pf_slice/pf_slice.v scripts/eco_patch.py
# Both stamps read files that other stages write, so those stages run first: the frozen slice's layout, and
# the ECO netlist, which a second make call synthesizes once the ECO tree and its design description exist.
$(call content_stamp,eco-frozen-slice): $(SLICE_RESULTS)/6_final.def
$(call content_stamp,eco-plan): synth-slice-eco
$(ECO_SLICE_RESULTS)/plan.txt: $(call content_stamp,eco-frozen-slice) $(call content_stamp,eco-plan)
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py --frozen $(SLICE_RESULTS)/6_final.v --frozen-def $(SLICE_RESULTS)/6_final.def \
	  --new $(ECO_SYNTH_DIR)/pf_slice/pf_slice.v --liberty $(ECO_LIBERTY) --plan $@.new --report $(@D)/plan.rpt
	mv $@.new $@

# A copy of the plan without its first copied gate must fail the plan's check.
.PHONY: eco-plan-bad
eco-plan-bad:
	@mkdir -p $(BUILD)/eco/plan_bad
	sed '0,/^cell eco_u_/{/^cell eco_u_/d}' $(ECO_SLICE_RESULTS)/plan.txt > $(BUILD)/eco/plan_bad/plan.txt
	! cmp -s $(ECO_SLICE_RESULTS)/plan.txt $(BUILD)/eco/plan_bad/plan.txt
	if $(PYTHON) scripts/eco_patch.py --check --frozen $(SLICE_RESULTS)/6_final.v \
	  --new $(ECO_SYNTH_DIR)/pf_slice/pf_slice.v --liberty $(ECO_LIBERTY) --plan $(BUILD)/eco/plan_bad/plan.txt \
	  > $(BUILD)/eco/plan_bad/check.log 2>&1; then echo "the plan's check passed a plan with a gate missing"; exit 1; fi
	grep -E '^eco_patch: FAILED' $(BUILD)/eco/plan_bad/check.log

STAMP_FILES_eco-patch = tools/pnr.mk flow/pf_slice/config.mk $(SLICE_SDC) $(SLICE_SDC_PARTS) flow/scripts/eco_slice.tcl
$(ECO_SLICE_RESULTS)/6_1_patch.odb: $(ECO_SLICE_RESULTS)/plan.txt $(call content_stamp,eco-patch)
	rm -f $@
	$(ECO_SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slice.tcl RUN_LOG_NAME_STEM=6_1_patch \
	  ECO_START=$(SLICE_RESULTS)/6_final.odb ECO_PLAN=$< ECO_OUT=$@
	test -s $@

STAMP_FILES_eco-finish = tools/pnr.mk flow/pf_slice/config.mk $(SLICE_SDC) $(SLICE_SDC_PARTS) \
  flow/scripts/eco_slice_finish.tcl flow/scripts/clock_report.tcl
$(ECO_SLICE_RESULTS)/6_final.def: $(ECO_SLICE_RESULTS)/6_1_patch.odb $(call content_stamp,eco-finish)
	rm -f $@
	$(ECO_SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slice_finish.tcl RUN_LOG_NAME_STEM=6_2_finish \
	  ECO_IN=$< ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	test -s $@

# The GDS takes the frozen one's fixed write date.
$(ECO_SLICE_RESULTS)/6_final.gds: $(ECO_SLICE_RESULTS)/6_final.def scripts/gds_fixed_date.py
	$(ECO_SLICE_FLOW) do-gds
	$(PYTHON) scripts/gds_fixed_date.py $@

# ECO SLICE HAND-OFF VIEWS
ECO_SLICE_VIEWS := $(abspath $(BUILD))/eco/views/pf_slice
ECO_SLICE_VIEW_RUN = $(ECO_SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_views.tcl VIEW_DIR=$(ECO_SLICE_VIEWS)
.PHONY: views-slice-eco
views-slice-eco: $(call SLICE_VIEW_FILES,$(ECO_SLICE_VIEWS))
$(eval $(call slice_view_rules,$(ECO_SLICE_VIEWS),$(ECO_SLICE_RESULTS),$$(ECO_SLICE_VIEW_RUN)))

# The routed ECO slice, drawn as the placed slice is, with its keep-outs shown: the ECO's cells sit in the two
# beside the tag SRAMs.
.PHONY: picture-slice-eco
picture-slice-eco: $(ECO_PNR_DIR)/pf_slice_eco_routed.png
$(ECO_PNR_DIR)/pf_slice_eco_routed.png: $(ECO_SLICE_RESULTS)/6_final.def flow/scripts/picture.tcl \
  flow/scripts/picture_spares.tcl
	LEFS="$(PNR_TECH_LEFS) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef" \
	  DEF=$< IMAGE=$@ CONGESTION_IMAGE=$(@:_routed.png=_rudy.png) SHOW_REGIONS=true QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl

# TOP GDS WITH THE ECO SLICE
# The frozen top's DEF is merged again with the ECO slice's GDS; the top itself is not edited.
ECO_TOP_RESULTS := $(ECO_PNR_DIR)/oxlip_pf
ECO_TOP_FLOW = $(ORFS) NUM_CORES=$(TOP_PNR_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/oxlip_pf/config.mk \
  WORK_HOME=$(ECO_TOP_RESULTS) RESULTS_DIR=$(ECO_TOP_RESULTS) LOG_DIR=$(ECO_TOP_RESULTS)/logs \
  REPORTS_DIR=$(ECO_TOP_RESULTS)/reports OBJECTS_DIR=$(ECO_TOP_RESULTS)/objects \
  SDC_FILE=$(abspath $(TOP_SDC)) LEVEL_SDC=$(abspath $(TOP_SDC)) SLICE_VIEWS=$(ECO_SLICE_VIEWS)
STAMP_FILES_eco-frozen-top = $(TOP_RESULTS)/6_final.def
$(call content_stamp,eco-frozen-top): $(TOP_RESULTS)/6_final.def
.PHONY: gds-top-eco
gds-top-eco: $(ECO_TOP_RESULTS)/6_final.gds
$(ECO_TOP_RESULTS)/6_final.gds: $(call content_stamp,eco-frozen-top) $(ECO_SLICE_VIEWS)/pf_slice.gds \
  $(ECO_SLICE_VIEWS)/pf_slice.lef scripts/gds_fixed_date.py
	@mkdir -p $(@D)/logs $(@D)/reports $(@D)/objects
	cp $(TOP_RESULTS)/6_final.def $(@D)/6_final.def
	$(ECO_TOP_FLOW) do-gds
	$(PYTHON) scripts/gds_fixed_date.py $@

-include tools/eco.mk
