# PLACE AND ROUTE TOOL
# The flow's stages run on laypnr, which takes OpenROAD's command line and scripts.
PNR_EXE := /usr/local/bin/laypnr
PNR_FLOW_VARS := OPENROAD_EXE=$(PNR_EXE)

# gatesyn's netlists enter the flow as its synthesized netlist
SLICE_NETLIST ?= $(BUILD)/synth/pf_slice/pf_slice.v
TOP_NETLIST ?= $(BUILD)/synth/oxlip_pf/oxlip_pf.v
