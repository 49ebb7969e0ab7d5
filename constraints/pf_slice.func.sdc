set core_period 1000
set ring_period 5000

# Functional mode holds the scan enable low, so the clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/pf_slice.shared.sdc
