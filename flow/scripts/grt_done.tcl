# FIGURES AT GLOBAL ROUTE
# Slack on global-route parasitics at both corners, and the clock figures, for judging the run before the
# detailed route.
set clock_report_stage 5_1_grt
source [file join [file dirname [info script]] clock_report.tcl]
