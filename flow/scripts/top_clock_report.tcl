# TOP AND SLICE CLOCK FIGURES
# The figures of the top's own registers, then each slice's clock pins. A slice's registers are clocked at
# its pin's arrival plus the slice's own insertion delay (TOP_SLICE_INSERTION, mean over its registers, from
# the slice's routed views), which the top's tree balances against the mean of the top's registers.
source [file join [file dirname [info script]] clock_report.tcl]

proc pin_arrival { pin clock corner } {
  sta::with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    utl::error FLW 1401 "No arrival of $clock at [get_full_name $pin] at the $corner corner"
  }
  return [expr { ($early + $late) / 2 }]
}

set insertion $::env(TOP_SLICE_INSERTION)
set report [open $::env(REPORTS_DIR)/${clock_report_stage}_slice_clocks.rpt w]
dict for { corner pins } [::clock_arrival::sinks core_clk] {
  set times [dict values $pins]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set slice_insertion [dict get $insertion $corner]
  foreach inst [lsort -dictionary [lmap cell [get_cells -filter "ref_name == pf_slice" *] { get_full_name $cell }]] {
    set arrival [pin_arrival [get_pins $inst/core_clk] core_clk $corner]
    set line [format "core_clk %-5s %-8s pin %6.1f + insertion %6.1f = %6.1f against the top's mean %6.1f: %+6.1f" \
      $corner $inst $arrival $slice_insertion [expr { $arrival + $slice_insertion }] $mean \
      [expr { $arrival + $slice_insertion - $mean }]]
    puts $report $line
    puts $line
  }
}
close $report

# Each register's latency, for mapping the spread over the die
set latencies [open $::env(REPORTS_DIR)/${clock_report_stage}_latency.tsv w]
dict for { corner pins } [::clock_arrival::sinks core_clk] {
  dict for { pin time } $pins {
    puts $latencies "$corner\t[get_full_name $pin]\t[format %.1f $time]"
  }
}
close $latencies
