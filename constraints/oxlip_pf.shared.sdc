# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# DEMAND LANES
set_input_delay {*}$core_edge -max 400 [get_ports {dmd_valid[*] dmd_addr[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {dmd_valid[*] dmd_addr[*]}]
set_output_delay {*}$core_edge -max 400 [get_ports {dmd_ready[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {dmd_ready[*]}]

# CHANNEL PORTS
set_output_delay {*}$core_edge -max 450 [get_ports {pf_valid[*] pf_addr[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {pf_valid[*] pf_addr[*]}]
set_input_delay {*}$core_edge -max 550 [get_ports {pf_credit[*] pf_occ[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {pf_credit[*] pf_occ[*]}]

# RING
set_input_delay {*}$ring_edge -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# SCAN
# Chains 3i and 3i+1 of slice i and chains 24 and 25 are clocked by core_clk, chains 3i+2 and 26 by ring_clk.
foreach chain {0 1 3 4 6 7 9 10 12 13 15 16 18 19 21 22 24 25} {
  set_input_delay {*}$core_edge -max $scan_core_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core_edge -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_edge -max $scan_core_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_edge -min 0 [get_ports "scan_out\[$chain\]"]
}
foreach chain {2 5 8 11 14 17 20 23 26} {
  set_input_delay {*}$ring_edge -max $scan_ring_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$ring_edge -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$ring_edge -max $scan_ring_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$ring_edge -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# Both reset pins are asserted and released with no relation to either clock, and each enters its domain
# only through a two-flop synchronizer, so their paths need only a bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

# The reset pins have no clock, so a hold check from them means nothing.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CORE AND RING CROSSINGS
# Each ring node hands an access to the core domain by a request through a two-flop synchronizer and holds
# its write, index and data stable from before the request rises, so these paths need only a bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The answer (read data and error) is written at the core edge that raises the acknowledge and held, through
# a core reset too, until the request falls, which the ring side does only after it has taken the answer. The
# core reset state reaches the ring side through a two-flop synchronizer. These paths need only a bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The two clocks have no phase relation, so no hold check across them means anything.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The two clocks have no phase relation, so no hold check across them means anything.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
