# Timing ECO on the top's routed database: buffers at the ports, then the layout tool's clock tree and timing
# repair (tools/top_timing_eco.tcl, named by TIMING_ECO_TCL), then fill. Reads 5_3_fillcell.odb and writes
# 5_route.odb, which the finish takes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
define_process_corner -ext_model_index 0 X
if { [info exists ::env(TOP_TRUNK_DONT_USE)] } {
  set_dont_use $::env(TOP_TRUNK_DONT_USE)
}
source $::env(TIMING_ECO_TCL)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]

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

# CLOCK TREE, SETUP AND HOLD
eco_clock_tree $route_args
eco_figures "after the clock tree"

# CLOCK TRUNK BALANCE ON EXTRACTED WIRES
# The detailed route moved the taps and slices again against the global route. The trunk's delays are set a
# last time on extracted wires, with only the new delay buffers placed and the touched nets routed again.
if { $::env(TOP_CLOCK_TREE) == "trunk" } {
  source [file join [file dirname [info script]] top_clock_balance.tcl]
  set ::balance_route_args $route_args
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  set ::balance_round {
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::balance_route_args
    extract_parasitics -for_timing {*}$::eco_extract_args
    global_route -start_incremental
  }
  global_route -start_incremental
  clock_balance $::balance_round 1
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_args
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  eco_figures "after the trunk balance"
}
eco_timing_repair $route_args
eco_figures "after the timing repair"

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
eco_failing_paths $::env(REPORTS_DIR)/5_4_eco_failing.tsv
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
