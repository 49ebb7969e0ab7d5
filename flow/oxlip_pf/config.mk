FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = oxlip_pf
export PLATFORM = asap7
export SDC_FILE ?= $(FLOW_DIR)/../constraints/oxlip_pf.func.sdc

# LIBRARIES
# The slice enters as a macro through the abstract and timing model of the placed slice (SLICE_VIEWS). The
# SRAM views are read too, although no SRAM sits at this level, so that the SDC's SRAM derate finds its cells
# as it does in sign-off, where the slices are read whole.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/pf_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/pf_slice_typ.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# FLOORPLAN
# The die is sized from the slice (flow/scripts/top_size.tcl): a strip along the south edge for the top's
# logic, two rows of four slices above it, a west column for the ring head, scan and reset logic, and twice
# as wide as tall. Channels between slices are at most TOP_CHANNEL wide.
export TOP_STRIP_HEIGHT = 45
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
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/top_regions.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_done.tcl

# The top's scan outputs of chains 0 to 23 come from the slices, whose chains are not stitched yet, so the
# slice model has no arc to them. They are the only endpoints that may stay unconstrained until then.
export UNCONSTRAINED_WAIVED = ^scan_out\[([0-9]|1[0-9]|2[0-3])\]$$
