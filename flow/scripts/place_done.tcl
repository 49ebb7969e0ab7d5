set block [ord::get_db_block]

# LEGAL PLACEMENT AND MACROS
check_placement -verbose
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [[$inst getBBox] getBox]
    if { ![$inst isFixed] || ![$core contains $box] } {
      utl::error FLW 951 "Macro [$inst getName] is not fixed inside the core"
    }
    foreach other $macros {
      set other_box [[$other getBBox] getBox]
      if { [$box overlaps $other_box] && [[$box intersect $other_box] area] > 0 } {
        utl::error FLW 952 "Macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

# UNCONSTRAINED ENDPOINTS
sta::with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
if { [regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_report -> count] } {
  utl::error FLW 953 "$count unconstrained endpoints:\n$setup_report"
} elseif { [string trim $setup_report] != "" } {
  utl::error FLW 954 "Unread check_setup output:\n$setup_report"
}

# PLACED TIMING
sta::with_output_to_variable timing {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields { slew cap fanout input_pins } -digits 1
}
set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $report $timing
close $report
report_worst_slack -max -digits 1

write_def $::env(RESULTS_DIR)/3_place.def
