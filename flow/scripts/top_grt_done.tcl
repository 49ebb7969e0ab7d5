# FIGURES AT GLOBAL ROUTE
# Slack on global-route parasitics at both corners and the clock figures, for judging the run before the
# detailed route. The DEF lets OpenROAD draw the routed die.
set clock_report_stage 5_1_grt
source [file join [file dirname [info script]] top_clock_report.tcl]
write_def $::env(RESULTS_DIR)/5_1_grt.def
