FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = oxlip_pf
export PLATFORM = asap7
export SDC_FILE ?= $(FLOW_DIR)/oxlip_pf/oxlip_pf.sdc

# LIBRARIES
# The slice enters as a macro through the hand-off views of the routed slice (SLICE_VIEWS): its abstract, its
# GDS and a timing model per corner. The SRAM views are read too, although no SRAM sits at this level, so
# that the SDC's SRAM derate finds its cells as it does in sign-off, where the slices are read whole.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/pf_slice.lef
export ADDITIONAL_GDS = $(SLICE_VIEWS)/pf_slice.gds
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/pf_slice_slow.lib $(SRAM_LIBS)

# FLOORPLAN
# The die is sized from the slice (flow/scripts/top_size.tcl): a strip along the south edge for the top's
# logic, two rows of four slices above it, a west column for the ring head, scan and reset logic, and twice
# as wide as tall. Channels between slices are at most TOP_CHANNEL wide. The strip carries all east-west
# wiring of the top. At 45 um, global routing overflowed across the middle of the strip (2,503 nets against
# 2,351 tracks at its busiest cut), so it is 56 um high.
export TOP_STRIP_HEIGHT = 56
export TOP_WEST_COLUMN = 40
export TOP_CHANNEL = 12
export TOP_ASPECT = 2
export POST_SYNTH_TCL = $(FLOW_DIR)/scripts/top_size.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# POWER
export PDN_TCL = $(FLOW_DIR)/scripts/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/floorplan_done.tcl

# PLACEMENT
# The unit regions come first, so that the first placement, by which the scan chains are stitched, already
# puts each unit's flops where they will stay. Setup is repaired on the global placement, ahead of the
# detailed placement, because the strip's long hops otherwise carry only slew buffers.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/top_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/top_scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/top_place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_done.tcl

# SPARE CELLS
# The slice's group of 17 spare cells and a tie cell, 26 groups in the strip, six in the west column and three
# in the east column. Cells between the slices reach a group in the strip or a column over M7.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/spare_cells.tcl
export SPARE_GROUP = SDFHx1 2 XOR2x1 1 XNOR2x1 1 AO22x1 2 AO21x1 1 OA21x2 1 NAND2x1 1 NOR2x1 1 AND2x2 2 OR2x2 1 \
  INVx1 2 BUFx2 2
export SPARE_LATTICE = strip 13 2 west 1 6 east 1 3
export SPARE_MOVE_LIMIT = 0.25
export SPARE_REACH = 60
export SPARE_CHANNEL_REACH = 180

# CORNERS
# Every step from the floorplan on times and repairs the slow and the fast corner together, each with the
# slice's model of that corner. The SRAM views are typical only and serve both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/pf_slice_slow.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/pf_slice_fast.lib $(SRAM_LIBS)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# CLOCK TREE
# RVT buffers, clock wires estimated on M5. The tree builder balances each slice's clock pin against the
# insertion delay in the slice's model. The skew bound keeps it from trading skew for slack, which would
# spread the port registers around their mean arrival. TOP_SLICE_INSERTION, the slice's own mean insertion
# delay of core_clk in ps per corner, which the trunk's balance and the clock reports add to each slice pin's
# arrival, is read from the routed slice's clock report by the make rules (flow/flow.mk).
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/top_cts_prepare.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/top_cts_done.tcl
# The slices' registers are brought to at least this many ps after the top's mean at the slow corner, since
# global routing later moved them 15 to 65 ps ahead of it.
export TOP_SLICE_CLOCK_AIM = 20

# PLANNED CLOCK TRUNK
# With TOP_CLOCK_TREE = trunk, the default, the core clock runs on the specification's trunk
# (flow/scripts/top_clock_trunk.tcl) and the tree builder adds only the leaves. TOP_CLOCK_TREE = stock builds
# the tree builder's own tree of release 1.0. Its delay buffers hold the taps and clock gates within
# TOP_CLOCK_TAP_WINDOW ps of the gated registers' mean and the slices' registers in TOP_SLICE_CLOCK_RANGE ps
# after the top's mean, first on the tree's estimate and again on the global route that the stage keeps. The
# trunk bars LVT and SLVT flops and gates from every repair after placement.
export TOP_CLOCK_TREE ?= trunk
ifeq ($(TOP_CLOCK_TREE),trunk)
export TOP_TRUNK_DONT_USE = SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL \
  ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
export TOP_TRUNK_CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
  -max_skew 40 -sink_clustering_size 40 -sink_clustering_max_diameter 80
export TOP_CLOCK_TAP_WINDOW = 10
export TOP_SLICE_CLOCK_RANGE = 20 50
export TOP_ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
endif

# ROUTING
# Clock nets stay on M5 to M7, as the tree was built for. On the platform's lowest clock layer, M4, the
# congested strip pushed them onto detours, and the top's registers spread over 275 ps at global route.
export MIN_CLK_ROUTING_LAYER = M5
# Repair after global routing buffered every net over or into the slices against crosstalk, which no limit
# asks for: 20,756 buffers, 18% of the cell area and 10% of the power. The hook turns that off, and the
# slew, capacitance and timing repairs go on as before.
export TOP_ROUTE_PARTS_TCL = $(FLOW_DIR)/../tools/top_route_parts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_grt_done.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_route_done.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/top_final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/top_final_done.tcl
