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
# check_setup also lists endpoints that only a set_max_delay bounds, so each is looked up again. An endpoint
# that matches the regular expression UNCONSTRAINED_WAIVED is reported, with the reason given where that
# variable is set.
sta::with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set lines [split [string trim $setup_report] "\n"]
set unconstrained {}
if { [llength $lines] } {
  if { ![regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} [lindex $lines 0] -> count] \
    || $count != [llength $lines] - 1 } {
    utl::error FLW 954 "Unread check_setup output:\n$setup_report"
  }
  foreach name [lrange $lines 1 end] {
    set name [string trim $name]
    set endpoint [get_pins -quiet $name]
    if { $endpoint eq "" } {
      set endpoint [get_ports -quiet $name]
    }
    if { $endpoint eq "" } {
      utl::error FLW 955 "Endpoint $name of check_setup is not found"
    }
    sta::with_output_to_variable path { report_checks -to $endpoint -format end }
    if { [string match "*No paths found*" $path] } {
      lappend unconstrained $name
    }
  }
}
set waived {}
set failed {}
set waiver [expr { [info exists ::env(UNCONSTRAINED_WAIVED)] ? $::env(UNCONSTRAINED_WAIVED) : {^$} }]
foreach name $unconstrained {
  if { [regexp -- $waiver $name] } {
    lappend waived $name
  } else {
    lappend failed $name
  }
}
if { [llength $waived] } {
  utl::warn FLW 956 "[llength $waived] unconstrained endpoints waived by UNCONSTRAINED_WAIVED: $waived"
}
if { [llength $failed] } {
  utl::error FLW 953 "[llength $failed] unconstrained endpoints: $failed"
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
