FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = pf_slice
export PLATFORM = asap7
export SDC_FILE ?= $(FLOW_DIR)/../constraints/pf_slice.func.sdc

# LIBRARIES
# Synthesis maps to all three threshold flavours. RVT comes first, which gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# FLOORPLAN
# The core is sized from the synthesized netlist (flow/scripts/slice_size.tcl): its height is one SRAM column's,
# its width gives the starting utilization of cells, scan flops and SRAMs.
export SLICE_UTILIZATION = 0.54
export POST_SYNTH_TCL = $(FLOW_DIR)/scripts/slice_size.tcl
export SLICE_UTILIZATION_RANGE = 50 60
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/slice_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/slice_macros.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/scripts/slice_keepouts.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export SLICE_SRAM_GAP = 2.16
export SLICE_ECO_KEEPOUT_SHARE = 0.05

# POWER
export PDN_TCL = $(FLOW_DIR)/scripts/slice_pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/floorplan_done.tcl

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_done.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# SPARE CELLS
# Twelve groups over the rows between the SRAM columns, each of 17 spare cells and a tie cell. The mix, the
# count and the reach limit are derived in the specification's section on spare cells.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/spare_cells.tcl
export SPARE_GROUP = SDFHx1 2 XOR2x1 1 XNOR2x1 1 AO22x1 2 AO21x1 1 OA21x2 1 NAND2x1 1 NOR2x1 1 AND2x2 2 OR2x2 1 \
  INVx1 2 BUFx2 2
export SPARE_LATTICE = core 3 4
export SPARE_REACH = 60

# CORNERS
# Every step from the floorplan on times and repairs the slow and the fast corner together. The SRAM views
# are typical only and serve both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# CLOCK TREE
# RVT buffers. The skew bound keeps the tree from trading skew for slack, which would spread the port
# registers around their mean arrival.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} -max_skew 40 -max_sink_slew 45 -sink_clustering_max_diameter 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_done.tcl

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_done.tcl

# FINISH
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_done.tcl
