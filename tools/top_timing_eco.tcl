# laypnr's own steps of the top's timing ECO, sourced by flow/scripts/top_route_eco.tcl: figures on extracted
# parasitics, the routed clock tree and the setup and hold repair. laypnr evens out the routed clock tree and
# repairs on extracted parasitics, routing each round and undoing rounds that lose.

set ::eco_extract_args [list -ext_model_file $::env(RCX_RULES)]

# Worst slack at each corner and side, and the total negative slack, after extraction.
proc eco_figures { label } {
  extract_parasitics -for_timing {*}$::eco_extract_args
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

# CLOCK TREE
# Global routing spread the top's registers from about 20 ps of skew at the tree to 65 ps, the east end of
# the strip early and the west end late. The tree is evened out on its routed wires first, since every
# data repair counts from it.
proc eco_clock_tree { route_args } {
  repair_clock_tree -max_skew 30 -route_args $route_args -extract_args $::eco_extract_args
}

# SETUP AND HOLD
# The sign-off's timing read the first ECO's result 8.6 ps worse than this extraction did (+1.0 against
# -8.6 ps at the slow corner), so setup is repaired with 20 ps in hand. Hold is repaired to TOP_ECO_HOLD_MARGIN,
# or to 5 ps where the configuration gives none.
proc eco_timing_repair { route_args } {
  set hold_margin 5
  if { [info exists ::env(TOP_ECO_HOLD_MARGIN)] } {
    set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
  }
  repair_routed_timing -rounds 6 -setup_margin 20 -hold_margin $hold_margin -route_args $route_args \
    -extract_args $::eco_extract_args
}

# The paths that still fail, for the run records.
proc eco_failing_paths { file } {
  report_failing_paths -format tsv -max_count 200 -file $file
}
