set core_period 1000
set ring_period 5000
set scan_core_delay 100
set scan_ring_delay 2500

# The layout leaves the scan enable free, so that the shift links from one scan flop to the next get their
# hold repair together with the functional paths. The sign-off modes hold it by case analysis.
source constraints/oxlip_pf.shared.sdc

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
