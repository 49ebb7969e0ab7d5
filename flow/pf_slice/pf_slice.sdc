set core_period 1000
set ring_period 5000

# The layout leaves the scan enable free, so that the shift paths from one scan flop to the next get their
# hold repair together with the functional paths. The sign-off modes hold it by case analysis.
source constraints/pf_slice.shared.sdc

# SCAN ENABLE
# It changes only while both clocks run at the shift period, whose port budget leaves it 9.65 ns. Here its
# buffer tree gets the whole core period, which is far tighter and keeps the tree from being left untimed.
set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
