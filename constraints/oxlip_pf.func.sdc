set core_period 1000
set ring_period 5000

# Scan pins carry nothing in functional mode. They keep the demand pins' budget on the core clock and the
# ring pins' budget on the ring clock, so no path through them goes untimed.
set scan_core_delay 400
set scan_ring_delay 2500

# Functional mode holds the scan enable low, so the clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/oxlip_pf.shared.sdc
