# CLOCK FIGURES
# Latency of every rising-edge register of each clock at each corner, the skew between them, and how far the
# registers on port paths lie from the mean of all, which the port budgets count from. The caller sets
# clock_report_stage. The scan enable reaches every scan flop and makes no register a port register.
# A stage that reads the written SDC has not loaded the mean arrival procs that the constraints source.
if { [info commands ::clock_arrival::sinks] == "" } {
  source /opt/signoff/sdc.tcl
}
set ::clock_tree_built 1

set inputs {}
foreach port [all_inputs -no_clocks] {
  if { [get_full_name $port] != "scan_en" } {
    lappend inputs $port
  }
}
set port_registers {}
set ends [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
foreach inst $ends {
  if { [get_full_name $inst] != "" } {
    dict set port_registers [get_full_name $inst] 1
  }
}

set lines {}
foreach clock { core_clk ring_clk } {
  dict for { corner pins } [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    set spread 0.0
    set count 0
    set farthest ""
    dict for { pin time } $pins {
      if { [dict exists $port_registers [get_full_name [$pin instance]]] } {
        incr count
        if { abs($time - $mean) > $spread } {
          set spread [expr { abs($time - $mean) }]
          set farthest [get_full_name $pin]
        }
      }
    }
    lappend lines [format "%-8s %-5s registers %5d latency min %6.1f mean %6.1f max %6.1f skew %5.1f\
      port registers %4d within %5.1f of the mean (farthest %s)" $clock $corner [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
      [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }] $count $spread $farthest]
  }
}
set report [open $::env(REPORTS_DIR)/${clock_report_stage}_clocks.rpt w]
foreach line $lines {
  puts $report $line
  puts $line
}
foreach corner { slow fast } {
  foreach side { max min } {
    sta::with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only -digits 1 }
    puts $report "$corner $side [string trim $text]"
  }
}
foreach side { max min } {
  sta::with_output_to_variable text { report_tns -$side -digits 1 }
  puts $report [string trim $text]
}
sta::with_output_to_variable text {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields { slew cap fanout } -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
}
set paths [open $::env(REPORTS_DIR)/${clock_report_stage}_paths.rpt w]
puts $paths $text
close $paths
close $report
