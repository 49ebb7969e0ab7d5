set core_period 1000
set ring_period 5000
set scan_core_delay 100
set scan_ring_delay 2500

# The layout leaves the scan enable free, so that the shift links from one scan flop to the next get their
# hold repair together with the functional paths. The sign-off modes hold it by case analysis.
source constraints/oxlip_pf.shared.sdc

# INPUT BUDGETS FOR FLAT TIMING
# Flat timing reads the port budgets from the mean clock arrival of every register, the slices' among them,
# which lies about 38 ps after the top's own mean, so the top's input paths read that much worse flat than in
# the top's sign-off (-16.7 ps at SS on the demand inputs). The layout repairs them against budgets 40 ps
# tighter than the sign-off's. Hold keeps the sign-off's budgets.
set_input_delay {*}$core_edge -max 440 [get_ports {dmd_valid[*] dmd_addr[*]}]
set_input_delay {*}$core_edge -max 590 [get_ports {pf_credit[*] pf_occ[*]}]

# SCAN ENABLE
# It changes only while both clocks run at the shift period. Here its buffer tree across the die gets one
# core period from the clock's source, which is far tighter and keeps the tree from being left untimed. The
# delay is not referred to the mean arrival, whose 600 ps of tree latency the bound from the core to the ring
# clock would not take off.
set_input_delay -clock core_clk -max 0 [get_ports scan_en]
set_input_delay -clock core_clk -min 0 [get_ports scan_en]

# The enable is held in every mode that the sign-off times, and a hold check from the clock's source would
# pad its tree by the whole tree latency.
set_false_path -hold -from [get_ports scan_en]
