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

# Port budgets count from the mean clock arrival at the registers. The slice keeps 350 ps of every period at
# its ports and the top has the rest, so that the ring's hop from one slice's output register to the next
# slice's input register fits the ring period too.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]
set core_delay [expr {$core_period - 350}]
set ring_delay [expr {$ring_period - 350}]

# CORE PORTS
set core_inputs [get_ports {core_rst_n dmd_valid[*] dmd_addr[*] dmd_first[*] cand_credit[*] scan_in[0] scan_in[1]}]
set core_outputs [get_ports {dmd_credit[*] cand_valid[*] cand_addr[*] cand_chan[*] scan_out[0] scan_out[1]}]
set_input_delay {*}$core_edge -max $core_delay $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $core_delay $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# RING PORTS
set ring_inputs [get_ports {ring_rst_n ring_in_* scan_in[2]}]
set ring_outputs [get_ports {ring_out_* scan_out[2]}]
set_input_delay {*}$ring_edge -max $ring_delay $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max $ring_delay $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# NODE STRAP
# The node number is tied to a constant by the top and never changes while either clock runs, so it gets no
# clocked budget. Its paths are only bounded, counted from the pin without clock latency; a budget from the
# mean clock arrival would charge the tree's insertion delay against this bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {slice_id[*]}]

# The strap does not change, so no hold check from it means anything.
set_false_path -hold -from [get_ports {slice_id[*]}]

# CORE AND RING CROSSINGS
# The ring node hands an access to the core domain by a request through a two-flop synchronizer and holds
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
