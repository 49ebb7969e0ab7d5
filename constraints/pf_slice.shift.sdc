set core_period 10000
set ring_period 10000

# Shift mode holds the scan enable high, so every clock gate is open and each flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/pf_slice.shared.sdc
