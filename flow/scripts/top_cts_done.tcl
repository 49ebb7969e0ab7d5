# SPARE FLOPS
# The tree builder has clocked them. From here on no repair may resize or remove them.
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^spare_[0-9]+_} [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# CONSTRAINTS AGAINST THE BUILT TREE
# Port delays now count from the mean clock arrival at the top's registers, so the SDC is read again.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK TRUNK BALANCE
if { $::env(TOP_CLOCK_TREE) == "trunk" } {
  source [file join [file dirname [info script]] top_clock_balance.tcl]
  clock_balance {
    detailed_placement
    estimate_parasitics -placement
  }
} else {
  # SLICE CLOCK PINS
  # The tree builder reaches the slices' clock pins early, so that their registers run ahead of the top's mean,
  # and global routing moves them further ahead. Each pin gets buffers beside it until its registers come no
  # earlier than TOP_SLICE_CLOCK_AIM ps after the top's mean at the slow corner. Delays scale alike at the fast
  # corner, where the pins were about half as early.
  proc slice_pin_arrival { pin clock corner } {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
      utl::error FLW 1401 "No arrival of $clock at [get_full_name $pin] at the $corner corner"
    }
    return [expr { ($early + $late) / 2 }]
  }
  set block [ord::get_db_block]
  set slow_insertion [dict get $::env(TOP_SLICE_INSERTION) slow]
  set times [dict values [dict get [::clock_arrival::sinks core_clk] slow]]
  set top_mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  foreach inst [lsort -dictionary [lmap cell [get_cells -filter "ref_name == pf_slice" *] { get_full_name $cell }]] {
    set pin [get_pins $inst/core_clk]
    set box [[[$block findInst $inst] findITerm core_clk] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { [$box yMin] / double($dbu) - 1.0 }]]
    set added 0
    while { 1 } {
      set offset [expr { [slice_pin_arrival $pin core_clk slow] + $slow_insertion - $top_mean }]
      if { $offset >= $::env(TOP_SLICE_CLOCK_AIM) || $added >= 10 } {
        break
      }
      insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_R -location $location \
        -buffer_name ${inst}_clock_delay -net_name ${inst}_clock_delay
      incr added
      estimate_parasitics -placement
    }
    utl::info FLW 1322 [format "%s: %d buffers at its clock pin, its registers %+.1f ps from the top's mean at the slow corner" \
      $inst $added $offset]
  }
}

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# FIGURES
set clock_report_stage 4_cts
source [file join [file dirname [info script]] top_clock_report.tcl]
write_def $::env(RESULTS_DIR)/4_cts.def
