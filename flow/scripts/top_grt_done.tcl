# CLOCK TRUNK BALANCE ON THE KEPT ROUTE
# The stage's own route moved the taps by 20 to 80 ps against the tree's estimate, so the trunk's delay
# buffers are set again on this route, and only the nets that they touch are routed again.
if { $::env(TOP_CLOCK_TREE) == "trunk" } {
  source [file join [file dirname [info script]] top_clock_balance.tcl]
  set ::clock_tree_built 1
  global_route -start_incremental
  clock_balance {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}

# FIGURES AT GLOBAL ROUTE
# Slack on global-route parasitics at both corners and the clock figures, for judging the run before the
# detailed route. The DEF lets OpenROAD draw the routed die.
set clock_report_stage 5_1_grt
source [file join [file dirname [info script]] top_clock_report.tcl]
write_def $::env(RESULTS_DIR)/5_1_grt.def
