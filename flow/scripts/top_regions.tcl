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

# DEMAND AND CANDIDATE LOGIC
# Ingress and candidate steering share the middle of the strip, over the demand pins and the core clock, and
# take the inner halves of the spans of channel ports 3 and 4 as well. Over the demand pins alone they filled
# their region to the placement density, and global routing overflowed there. The demand launch copy of
# slice column 2 joins them, since the middle reaches under that column's demand pins. So do the relay
# registers between the ring head and the channel ports: left free, they stood in the row channel, and their
# clock came 172 ps later at global route than at the tree.
lassign [pin_span $block {pf_valid[3]} {pf_occ[12]}] port3_west port3_east
lassign [pin_span $block {pf_valid[4]} {pf_occ[16]}] port4_west port4_east
set middle_west [expr { ($port3_west + $port3_east) / 2 }]
set middle_east [expr { ($port4_west + $port4_east) / 2 }]
fence $block strip_middle [list [list $middle_west $strip_south $middle_east $strip_north]] \
  { u_dmd_ingress.* u_cand_steer.* {g_dmd_launch\\\[2\\\].*} relay_* }

# CHANNEL PORTS
# Each port stands over its own pins. The demand launch copies of slice columns 0, 1 and 3 share the region
# of the port under their column's demand pins. In channel port 4's region, the copy of column 2 stood 75 to
# 120 um east of its pins, and its paths to slice 6 were buffered along a detour through the congested middle
# of the strip (-211.5 ps at global route). A box of its own under the pins for each copy, 36 by 8.6 um at
# the strip's north edge, overflowed global routing there.
set launch_copies [dict create 2 {g_dmd_launch\\\[0\\\].*} 3 {g_dmd_launch\\\[1\\\].*} 5 {g_dmd_launch\\\[3\\\].*}]
for { set channel 0 } { $channel < 8 } { incr channel } {
  lassign [pin_span $block "pf_valid\[$channel\]" "pf_occ\[[expr { 4 * $channel }]\]"] west east
  if { $channel == 3 } {
    set east $middle_west
  } elseif { $channel == 4 } {
    set west $middle_east
  }
  set patterns [list u_chan_port$channel.*]
  if { [dict exists $launch_copies $channel] } {
    lappend patterns [dict get $launch_copies $channel]
  }
  fence $block strip_chan_port$channel [list [list $west $strip_south $east $strip_north]] $patterns
}

# RING HEAD
fence $block column_ring_head [list [list [$core xMin] $strip_north $column_east [$core yMax]]] u_ring_head.*

# INVERTERS AFTER REGISTERS
# The scan flops have only an inverting output, so synthesis puts an inverter after many of them, and that
# inverter belongs to no unit. The one after a launch copy's register fans out to both slices of its
# column and was placed 120 um up in the row channel beside the upper slice, which turned the lower slice's
# wire into a loop of 935 ps (-95.1 ps at global route). A single-input cell of no unit that a unit's cell
# drives joins that unit's region.
set joined 0
foreach inst [$block getInsts] {
  if { [$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] != 1 || [set net [[lindex $inputs 0] getNet]] == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [set group [[$iterm getInst] getGroup]] != "NULL" } {
      [$group getRegion] addInst $inst
      $group addInst $inst
      incr joined
      break
    }
  }
}
utl::info FLW 1004 "$joined single-input cells joined the region of the unit that drives them"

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

# CHANNELS BETWEEN THE UPPER SLICES
# They lead to no pin, since every slice pin is on a south edge, and the placer had put reset registers and
# repair buffers in them, up to 200 um from the nearest spare group. They are blocked up to the core's north
# edge, with their taps, as the lower channels are.
set upper {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "pf_slice" && [[$inst getBBox] yMin] > $strip_north } {
    lappend upper [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
  }
}
set upper [lsort -integer -index 0 $upper]
set removed 0
for { set index 1 } { $index < [llength $upper] } { incr index } {
  lassign [lindex $upper [expr { $index - 1 }]] - channel_west
  lassign [lindex $upper $index] channel_east - channel_south
  odb::dbBlockage_create $block $channel_west $channel_south $channel_east [$core yMax]
  foreach inst [$block getInsts] {
    if { [$inst isFixed] && [[$inst getMaster] getType] in { CORE_WELLTAP ENDCAP ENDCAP_LEFT ENDCAP_RIGHT } } {
      set box [$inst getBBox]
      if { [$box xMax] > $channel_west && [$box xMin] < $channel_east && [$box yMax] > $channel_south \
        && [$box yMin] < [$core yMax] } {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
}
utl::info FLW 1005 "Blocked [expr { [llength $upper] - 1 }] channels between the upper slices, removing $removed taps"
