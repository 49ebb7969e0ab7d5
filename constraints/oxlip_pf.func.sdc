set core_period 1000
set ring_period 5000

# Scan pins carry nothing in functional mode, where the chip's test logic holds the inputs and ignores the
# outputs. They stay timed with 100 ps outside the block on the core clock, which the chains of the far
# slices, 700 um from the west edge, can meet, and with the ring pins' budget on the ring clock.
set scan_core_delay 100
set scan_ring_delay 2500

# Functional mode holds the scan enable low, so the clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/oxlip_pf.shared.sdc
