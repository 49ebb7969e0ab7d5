set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc pin_span { block first last } {
  return [list [[[$block findBTerm $first] getBBox] xMin] [[[$block findBTerm $last] getBBox] xMax]]
}

proc fence { block name west south east north patterns } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west $south $east $north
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
  utl::info FLW 1002 "Region $name holds $members instances"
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
# Ingress and candidate steering share the middle of the strip, over the demand pins and the core clock.
lassign [pin_span $block {dmd_valid[0]} {dmd_addr[159]}] middle_west middle_east
fence $block strip_middle $middle_west $strip_south $middle_east $strip_north { u_dmd_ingress.* u_cand_steer.* }

# CHANNEL PORTS
# Each port stands over its own pins. The demand launch copy of each slice column shares the region of a
# port under that column and nearest the middle, which leaves the channels above the middle of the strip
# to the demand pins' buffers.
set launch_copies [dict create 2 {g_dmd_launch\\\[0\\\].*} 3 {g_dmd_launch\\\[1\\\].*} \
  4 {g_dmd_launch\\\[2\\\].*} 5 {g_dmd_launch\\\[3\\\].*}]
for { set channel 0 } { $channel < 8 } { incr channel } {
  lassign [pin_span $block "pf_valid\[$channel\]" "pf_occ\[[expr { 4 * $channel + 3 }]\]"] west east
  set patterns [list u_chan_port$channel.*]
  if { [dict exists $launch_copies $channel] } {
    lappend patterns [dict get $launch_copies $channel]
  }
  fence $block strip_chan_port$channel $west $strip_south $east $strip_north $patterns
}

# RING HEAD
fence $block column_ring_head [$core xMin] $strip_north $column_east [$core yMax] u_ring_head.*
