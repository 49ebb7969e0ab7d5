set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc pin_span { block first last } {
  return [list [[[$block findBTerm $first] getBBox] xMin] [[[$block findBTerm $last] getBBox] xMax]]
}

proc fence { block name boxes patterns } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach pattern $patterns {
    set found 0
    foreach inst [$block getInsts] {
      if { [string match $pattern [$inst getName]] } {
        $region addInst $inst
        $group addInst $inst
        incr found
      }
    }
    if { !$found } {
      utl::error FLW 1001 "No instance matches $pattern for region $name"
    }
    incr members $found
  }
  utl::info FLW 1002 "Region $name holds $members instances in [llength $boxes] boxes"
}

# Splits the box west south east north around the launch boxes, which all share one band at the strip's
# north edge.
proc outside_launch { launch_boxes launch_south west south east north } {
  if { $north <= $launch_south } {
    return [list [list $west $south $east $north]]
  }
  set boxes [list [list $west $south $east $launch_south]]
  set x $west
  foreach box [lsort -integer -index 0 $launch_boxes] {
    lassign $box box_west - box_east
    if { $box_east <= $x || $box_west >= $east } {
      continue
    }
    if { $box_west > $x } {
      lappend boxes [list $x $launch_south $box_west $north]
    }
    set x [expr { max($x, $box_east) }]
  }
  if { $x < $east } {
    lappend boxes [list $x $launch_south $east $north]
  }
  return $boxes
}

# STRIP AND WEST COLUMN
# Their edges come from the lowest slice and the westmost slice.
set strip_north [$core yMax]
set column_east [$core xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "pf_slice" } {
    set strip_north [expr { min($strip_north, [[$inst getBBox] yMin]) }]
    set column_east [expr { min($column_east, [[$inst getBBox] xMin]) }]
  }
}
set strip_south [$core yMin]

# DEMAND LAUNCH COPIES
# Each slice column's launch copy stands in a box of its own at the north edge of the strip, under the
# demand pins of the column's lower slice, so that the wires to both slices of the column run straight up.
# In the channel port regions the copy of column 2 stood 75 to 120 um east of its pins, and its paths to
# slice 6 were buffered along a detour through the congested middle of the strip.
set launch_height [expr { round(8.64 * $dbu) }]
set launch_south [expr { $strip_north - $launch_height }]
set launch_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "pf_slice" || [[$inst getBBox] yMin] != $strip_north } {
    continue
  }
  regexp {([0-9]+)$} [$inst getName] -> column
  set west [expr { [[$inst getBBox] xMin] + round(22 * $dbu) }]
  set east [expr { [[$inst getBBox] xMin] + round(58 * $dbu) }]
  lappend launch_boxes [list $west $launch_south $east $strip_north]
  fence $block strip_launch$column [list [list $west $launch_south $east $strip_north]] \
    [list [format {g_dmd_launch\\\[%d\\\].*} $column]]
}

# DEMAND AND CANDIDATE LOGIC
# Ingress and candidate steering share the middle of the strip, over the demand pins and the core clock, and
# take the inner halves of the spans of channel ports 3 and 4 as well. Over the demand pins alone they filled
# their region to the placement density, and global routing overflowed there.
lassign [pin_span $block {pf_valid[3]} {pf_occ[12]}] port3_west port3_east
lassign [pin_span $block {pf_valid[4]} {pf_occ[16]}] port4_west port4_east
set middle_west [expr { ($port3_west + $port3_east) / 2 }]
set middle_east [expr { ($port4_west + $port4_east) / 2 }]
fence $block strip_middle [outside_launch $launch_boxes $launch_south $middle_west $strip_south $middle_east $strip_north] \
  { u_dmd_ingress.* u_cand_steer.* }

# CHANNEL PORTS
# Each port stands over its own pins.
for { set channel 0 } { $channel < 8 } { incr channel } {
  lassign [pin_span $block "pf_valid\[$channel\]" "pf_occ\[[expr { 4 * $channel }]\]"] west east
  if { $channel == 3 } {
    set east $middle_west
  } elseif { $channel == 4 } {
    set west $middle_east
  }
  fence $block strip_chan_port$channel [outside_launch $launch_boxes $launch_south $west $strip_south $east $strip_north] \
    [list u_chan_port$channel.*]
}

# RING HEAD
fence $block column_ring_head [list [list [$core xMin] $strip_north $column_east [$core yMax]]] u_ring_head.*

# CHANNELS BETWEEN THE LOWER SLICES
# No cell stands in the three upright channels between the lower slices. Repair buffers for the upper row's
# pins had filled them, so that those nets ran up the channels, 1,632 of them against 1,043 tracks in the
# one between slices 0 and 1, instead of on M7 over the lower slices. The channels' taps and row ends go
# too, since the legalizer fails on fixed cells under a blockage and no other cell needs them there.
set lower {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "pf_slice" && [[$inst getBBox] yMin] == $strip_north } {
    lappend lower [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  }
}
set lower [lsort -integer -index 0 $lower]
set removed 0
for { set index 1 } { $index < [llength $lower] } { incr index } {
  lassign [lindex $lower [expr { $index - 1 }]] - channel_west row_north
  lassign [lindex $lower $index] channel_east
  odb::dbBlockage_create $block $channel_west $strip_north $channel_east $row_north
  foreach inst [$block getInsts] {
    if { [$inst isFixed] && [[$inst getMaster] getType] in { CORE_WELLTAP ENDCAP ENDCAP_LEFT ENDCAP_RIGHT } } {
      set box [$inst getBBox]
      if { [$box xMax] > $channel_west && [$box xMin] < $channel_east && [$box yMax] > $strip_north \
        && [$box yMin] < $row_north } {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
}
utl::info FLW 1003 "Blocked [expr { [llength $lower] - 1 }] channels between the lower slices, removing $removed taps"
