# Timing ECO on the top's routed database. laypnr evens out the routed clock tree and repairs setup and
# hold on extracted parasitics, routing each round and undoing rounds that lose. Reads 5_3_fillcell.odb and
# writes 5_route.odb, which the finish takes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
define_process_corner -ext_model_index 0 X
set extract_args [list -ext_model_file $::env(RCX_RULES)]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]

proc eco_figures { label } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  foreach corner { slow fast } {
    foreach side { max min } {
      sta::with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only -digits 1 }
      utl::info FLW 1501 "$label $corner $side [regsub -all {\s+} [string trim $text] { }]"
    }
  }
  foreach side { max min } {
    sta::with_output_to_variable text { report_tns -$side -digits 1 }
    utl::info FLW 1502 "$label [string trim $text]"
  }
}

remove_fillers
eco_figures "before the ECO"

# PORT BUFFERS
# Synthesis hashes the demand addresses straight from their pins, and placement buffered only some of the
# ports, so 34 ports met logic with no buffer between (sign-off electrical check). Every signal port whose
# net reaches anything but a buffer or a register gets a buffer at the pin, which later repairs keep.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set touched {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || [regexp {^(BUF|SDF|DFF|ICG)} [$master getName]] } {
      continue
    }
    set bare 1
  }
  if { !$bare || [$bterm getName] in { core_clk ring_clk } } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + 2 * $dbu), [$die xMax] - 2 * $dbu) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + 2 * $dbu), [$die yMax] - 2 * $dbu) }]
  lappend touched [list [$net getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
global_route -start_incremental
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
foreach entry $touched {
  lassign $entry net_name x y
  set net [$block findNet $net_name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  insert_buffer -net [get_nets $net_name] -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
global_connect
global_route -end_incremental
detailed_route {*}$route_args
set port_buffers [get_cells port_buffer*]
set_dont_touch $port_buffers
utl::info FLW 1503 "[llength $port_buffers] ports got a buffer"
eco_figures "after the port buffers"

# CLOCK TREE
# Global routing spread the top's registers from about 20 ps of skew at the tree to 65 ps, the east end of
# the strip early and the west end late. The tree is evened out on its routed wires first, since every
# data repair counts from it.
repair_clock_tree -max_skew 30 -route_args $route_args -extract_args $extract_args
eco_figures "after the clock tree"

# SETUP AND HOLD
# The sign-off's timing read the first ECO's result 8.6 ps worse than this extraction did (+1.0 against
# -8.6 ps at the slow corner), so setup is repaired with 20 ps in hand.
repair_routed_timing -rounds 6 -setup_margin 20 -hold_margin 5 -route_args $route_args -extract_args $extract_args
eco_figures "after the timing repair"

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_failing_paths -format tsv -max_count 200 -file $::env(REPORTS_DIR)/5_4_eco_failing.tsv
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
