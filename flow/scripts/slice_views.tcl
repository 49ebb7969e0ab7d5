source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# Extracted afresh from the routed database, for the corners loaded in this session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
if { $::env(VIEW_KIND) == "timing" } {
  write_spef $::env(VIEW_DIR)/pf_slice_$::env(VIEW_CORNER).spef
  read_spef $::env(VIEW_DIR)/pf_slice_$::env(VIEW_CORNER).spef
} else {
  write_spef $::env(VIEW_DIR)/scratch_$::env(VIEW_KIND).spef
  read_spef $::env(VIEW_DIR)/scratch_$::env(VIEW_KIND).spef
  file delete $::env(VIEW_DIR)/scratch_$::env(VIEW_KIND).spef
}

# CONSTRAINTS AGAINST THE BUILT TREE
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

switch $::env(VIEW_KIND) {
  timing {
    # The model would carry the clock ports' source latency, which the top gives itself.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -scene $::env(VIEW_CORNER) -library_name pf_slice_$::env(VIEW_CORNER) \
      $::env(VIEW_DIR)/pf_slice_$::env(VIEW_CORNER).lib
  }
  sdc {
    write_sdc $::env(VIEW_OUT)
  }
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  }
}
