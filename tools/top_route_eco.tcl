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

# CLOCK TREE
# Global routing spread the top's registers from about 20 ps of skew at the tree to 65 ps, the east end of
# the strip early and the west end late. The tree is evened out on its routed wires first, since every
# data repair counts from it.
repair_clock_tree -max_skew 30 -route_args $route_args -extract_args $extract_args
eco_figures "after the clock tree"

# SETUP AND HOLD
# The sign-off's timing read the first ECO's result 8.6 ps worse than this extraction did (+1.0 against
# -8.6 ps at the slow corner), so setup is repaired with 20 ps in hand.
repair_routed_timing -rounds 4 -setup_margin 20 -hold_margin 5 -route_args $route_args -extract_args $extract_args
eco_figures "after the timing repair"

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_failing_paths -format tsv -max_count 200 -file $::env(REPORTS_DIR)/5_4_eco_failing.tsv
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
