# CONSTRAINTS AGAINST THE BUILT TREE
# Port delays now count from the mean clock arrival at the top's registers, so the SDC is read again.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# FIGURES
set clock_report_stage 4_cts
source [file join [file dirname [info script]] top_clock_report.tcl]
write_def $::env(RESULTS_DIR)/4_cts.def
