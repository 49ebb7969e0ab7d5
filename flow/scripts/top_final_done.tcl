# FIGURES ON EXTRACTED PARASITICS
# The extraction serves both corners, since the kit has one set of rules.
set clock_report_stage 6_final
source [file join [file dirname [info script]] top_clock_report.tcl]
