set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bus_bits { name low high } {
  set bits {}
  for { set bit $low } { $bit <= $high } { incr bit } {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

# SOUTH EDGE ORDER, WEST TO EAST
set order {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  lappend order "dmd_valid\[$lane\]"
  lappend order {*}[bus_bits dmd_addr [expr { 40 * $lane }] [expr { 40 * $lane + 39 }]]
}
lappend order {*}[bus_bits dmd_first 0 1] {*}[bus_bits dmd_credit 0 1]
lappend order core_rst_n core_clk
lappend order {*}[bus_bits cand_credit 0 1]
for { set lane 0 } { $lane < 2 } { incr lane } {
  lappend order "cand_valid\[$lane\]"
  lappend order {*}[bus_bits cand_chan [expr { 3 * $lane }] [expr { 3 * $lane + 2 }]]
  lappend order {*}[bus_bits cand_addr [expr { 40 * $lane }] [expr { 40 * $lane + 39 }]]
}
lappend order ring_rst_n ring_clk
foreach side { in out } {
  foreach flag { valid write ack error } {
    lappend order ring_${side}_$flag
  }
  lappend order {*}[bus_bits ring_${side}_addr 0 8] {*}[bus_bits ring_${side}_data 0 31]
}
lappend order scan_en {*}[bus_bits scan_in 0 2] {*}[bus_bits scan_out 0 2]
lappend order {*}[bus_bits slice_id 0 2]

# EVERY SIGNAL PORT EXACTLY ONCE
set signal_ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni { POWER GROUND } } {
    lappend signal_ports [$bterm getName]
  }
}
set missing {}
foreach name $signal_ports {
  if { $name ni $order } {
    lappend missing $name
  }
}
set unknown {}
foreach name $order {
  if { $name ni $signal_ports } {
    lappend unknown $name
  }
}
if { [llength $missing] || [llength $unknown] || [llength [lsort -unique $order]] != [llength $order] } {
  utl::error FLW 901 "South pin order does not match the ports: missing {$missing}, unknown {$unknown}"
}

# SPAN BETWEEN THE SRAM COLUMNS
# Pins stay between the two columns so that every input reaches the pipeline without crossing a macro.
set core [$block getCoreArea]
set die [$block getDieArea]
set column_width 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match fakeram* [$master getName]] } {
      set column_width [expr { max($column_width, [$master getWidth]) }]
    }
  }
}
set halo [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set span_low [expr { [$core xMin] + $column_width + 2 * $halo }]
set span_high [expr { [$core xMax] - $column_width - 2 * $halo }]

# M5 TRACKS
set tracks {}
foreach x [lsort -integer [[$block findTrackGrid [[$block getTech] findLayer M5]] getGridX]] {
  if { $x >= $span_low && $x <= $span_high } {
    lappend tracks $x
  }
}
set pin_count [llength $order]
set step_tracks [expr { ([llength $tracks] - 1) / ($pin_count - 1) }]
if { $step_tracks < 2 } {
  utl::error FLW 902 "South edge holds $pin_count pins at less than two M5 tracks apart"
}
set first_track [expr { ([llength $tracks] - 1 - $step_tracks * ($pin_count - 1)) / 2 }]

set y [expr { [$die yMin] / double($dbu) }]
set index 0
foreach name $order {
  set x [expr { [lindex $tracks [expr { $first_track + $index * $step_tracks }]] / double($dbu) }]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.3} \
    -force_to_die_boundary
  incr index
}
utl::info FLW 903 "Placed $pin_count pins on the south edge, $step_tracks M5 tracks apart"
