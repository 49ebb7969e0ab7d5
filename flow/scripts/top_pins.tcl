set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Bus bits from the highest to the lowest, the order in which the controller cluster takes them west to east
# and the ring and scan lists take them south to north.
proc bus_bits { name high low } {
  set bits {}
  for { set bit $high } { $bit >= $low } { incr bit -1 } {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

proc channel_group { channel } {
  set group [list "pf_valid\[$channel\]"]
  lappend group {*}[bus_bits pf_addr [expr { 40 * $channel + 39 }] [expr { 40 * $channel }]]
  lappend group "pf_credit\[$channel\]"
  lappend group {*}[bus_bits pf_occ [expr { 4 * $channel + 3 }] [expr { 4 * $channel }]]
  return $group
}

proc demand_lane { lane } {
  set group [list "dmd_valid\[$lane\]" "dmd_ready\[$lane\]"]
  lappend group {*}[bus_bits dmd_addr [expr { 40 * $lane + 39 }] [expr { 40 * $lane }]]
  return $group
}

# SOUTH EDGE, WEST TO EAST
# Channel groups 0 to 3, demand lanes 0 and 1, the core clock, lanes 2 and 3, channel groups 4 to 7.
set south {}
foreach channel { 0 1 2 3 } {
  lappend south {*}[channel_group $channel]
}
lappend south {*}[demand_lane 0] {*}[demand_lane 1] core_clk {*}[demand_lane 2] {*}[demand_lane 3]
foreach channel { 4 5 6 7 } {
  lappend south {*}[channel_group $channel]
}

# WEST EDGE, SOUTH TO NORTH
# Resets and the ring clock, the ring input and output, then the scan enable and each chain's input and
# output.
set west [list core_rst_n ring_rst_n ring_clk]
foreach side { in out } {
  foreach flag { valid write ack error } {
    lappend west ring_${side}_$flag
  }
  lappend west {*}[bus_bits ring_${side}_addr 8 0] {*}[bus_bits ring_${side}_data 31 0]
}
lappend west scan_en
for { set chain 0 } { $chain < 27 } { incr chain } {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# EVERY SIGNAL PORT EXACTLY ONCE
set order [concat $south $west]
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni { POWER GROUND } && [$bterm getName] ni $order } {
    lappend missing [$bterm getName]
  }
}
set unknown {}
foreach name $order {
  if { [$block findBTerm $name] == "NULL" } {
    lappend unknown $name
  }
}
if { [llength $missing] || [llength $unknown] || [llength [lsort -unique $order]] != [llength $order] } {
  utl::error FLW 991 "Top pin order does not match the ports: missing {$missing}, unknown {$unknown}"
}

# EVEN SPREAD ON TRACKS
# Each edge keeps its pins a whole number of tracks apart, centred on the edge.
proc place_edge { block names layer direction edge_position } {
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if { $direction == "x" } {
    set tracks [lsort -integer [$grid getGridX]]
  } else {
    set tracks [lsort -integer [$grid getGridY]]
  }
  set count [llength $names]
  set step [expr { ([llength $tracks] - 3) / ($count - 1) }]
  if { $step < 2 } {
    utl::error FLW 992 "$count pins do not fit on $layer at two tracks apart"
  }
  set first [expr { ([llength $tracks] - 1 - $step * ($count - 1)) / 2 }]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach name $names {
    set track [expr { [lindex $tracks [expr { $first + $index * $step }]] / double($dbu) }]
    if { $direction == "x" } {
      set location [list $track $edge_position]
      set size {0.024 0.3}
    } else {
      set location [list $edge_position $track]
      set size {0.3 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  utl::info FLW 993 "Placed $count pins on $layer, $step tracks apart"
}

place_edge $block $south M5 x [expr { [$die yMin] / double($dbu) }]
place_edge $block $west M4 y [expr { [$die xMin] / double($dbu) }]
