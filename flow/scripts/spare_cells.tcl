set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# AREAS
# The rows hold the standard cells. At the top, the box around the slices (slices and the channels between
# them) splits them into the strip below the slices and the columns west and east of them.
set rows_box [list [$core xMax] [$core yMax] [$core xMin] [$core yMin]]
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign $rows_box west south east north
  set rows_box [list [expr { min($west, [$box xMin]) }] [expr { min($south, [$box yMin]) }] \
    [expr { max($east, [$box xMax]) }] [expr { max($north, [$box yMax]) }]]
}
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] == "pf_slice" } {
    lappend slices $inst
  }
}
lassign $rows_box west south east north
if { [llength $slices] } {
  set array [list $east $north $west $south]
  foreach inst $slices {
    set box [$inst getBBox]
    lassign $array array_west array_south array_east array_north
    set array [list [expr { min($array_west, [$box xMin]) }] [expr { min($array_south, [$box yMin]) }] \
      [expr { max($array_east, [$box xMax]) }] [expr { max($array_north, [$box yMax]) }]]
  }
  lassign $array array_west array_south array_east array_north
  set areas [dict create \
    strip [list $west $south $east $array_south] \
    west [list $west $array_south $array_west $north] \
    east [list $array_east $array_south $east $north]]
} else {
  set areas [dict create core $rows_box]
}

# FORBIDDEN BOXES
# A group keeps clear of the exclusive regions (the ECO room), of the macros with their halos (4.32 um, more
# than either level's halo), and at the top of the planned clock trunk's rows and cells, whose places the
# trunk script takes from the same floorplan.
set margin [expr { round(2.16 * $dbu) }]
set ::spare_forbidden {}
foreach region [$block getRegions] {
  if { [$region getRegionType] == "EXCLUSIVE" } {
    foreach box [$region getBoundaries] {
      lappend ::spare_forbidden [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
        [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::spare_forbidden [list [expr { [$box xMin] - 2 * $margin }] [expr { [$box yMin] - 2 * $margin }] \
      [expr { [$box xMax] + 2 * $margin }] [expr { [$box yMax] + 2 * $margin }]]
  }
}
if { [info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE) == "trunk" } {
  set strip_middle [expr { ($south + $array_south) / 2 }]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_height dy]
  lappend ::spare_forbidden [list $west [expr { $strip_middle - round(2.16 * $dbu) - 2 * $row_height - $margin }] \
    $east [expr { $strip_middle + 2 * $row_height + $margin }]]
  set clock_box [[$block findBTerm core_clk] getBBox]
  set clock_x [expr { ([$clock_box xMin] + [$clock_box xMax]) / 2 }]
  lappend ::spare_forbidden [list [expr { $clock_x - 4 * $margin }] $south [expr { $clock_x + 4 * $margin }] \
    [expr { $south + 4 * $margin }]]
  lappend ::spare_forbidden [list $west [expr { $array_south - round(11.88 * $dbu) - 2 * $margin }] \
    $array_east $array_south]
  lappend ::spare_forbidden [list $west $array_south $east [expr { $array_south + round(4.32 * $dbu) + 2 * $margin }]]
}

proc inside { x y box } {
  lassign $box west south east north
  return [expr { $x >= $west && $x <= $east && $y >= $south && $y <= $north }]
}

proc allowed { x y } {
  foreach box $::spare_forbidden {
    if { [inside $x $y $box] } {
      return 0
    }
  }
  return 1
}

# GROUP CENTRES
# Each area gets a lattice of groups (SPARE_LATTICE: area, columns, rows). Each point then moves three times
# to the centre of the placed cells nearest to it, so that the groups follow the logic, and last to the
# nearest allowed place on a 1 um grid, inside its area. With SPARE_MOVE_LIMIT, a point stays within that
# share of the lattice's pitch of its lattice place. Unbounded, two points could meet at one dense cluster and
# leave a gap where repair later adds cells, such as the repeaters at the top's west pins.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE" && ![string match TAPCELL* [$master getName]] && [$inst isPlaced] } {
    set box [$inst getBBox]
    lappend cells [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set centres {}
foreach { area columns rows } $::env(SPARE_LATTICE) {
  if { ![dict exists $areas $area] } {
    utl::error FLW 1701 "No area $area for spare cells (areas: [dict keys $areas])"
  }
  lassign [dict get $areas $area] area_west area_south area_east area_north
  set points {}
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      lappend points [list [expr { $area_west + ($area_east - $area_west) * (2 * $column + 1) / (2 * $columns) }] \
        [expr { $area_south + ($area_north - $area_south) * (2 * $row + 1) / (2 * $rows) }]]
    }
  }
  set lattice $points
  set move_limit [expr { [info exists ::env(SPARE_MOVE_LIMIT)] ? $::env(SPARE_MOVE_LIMIT) : 1.0e9 }]
  set reach_x [expr { round($move_limit * ($area_east - $area_west) / $columns) }]
  set reach_y [expr { round($move_limit * ($area_north - $area_south) / $rows) }]
  set members [lmap cell $cells { expr { [inside {*}$cell [dict get $areas $area]] ? $cell : [continue] } }]
  for { set round 0 } { $round < 3 } { incr round } {
    set sums [lrepeat [llength $points] {0 0 0}]
    foreach cell $members {
      lassign $cell x y
      set best 0
      set best_distance inf
      set index 0
      foreach point $points {
        set distance [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
        if { $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sum_x sum_y count
      lset sums $best [list [expr { $sum_x + $x }] [expr { $sum_y + $y }] [expr { $count + 1 }]]
    }
    set index 0
    foreach sum $sums {
      lassign $sum sum_x sum_y count
      if { $count } {
        lassign [lindex $lattice $index] lattice_x lattice_y
        set x [expr { min(max($sum_x / $count, $lattice_x - $reach_x), $lattice_x + $reach_x) }]
        set y [expr { min(max($sum_y / $count, $lattice_y - $reach_y), $lattice_y + $reach_y) }]
        lset points $index [list $x $y]
      }
      incr index
    }
  }
  set step [expr { round($dbu) }]
  set edge [expr { 4 * $margin }]
  foreach point $points {
    lassign $point x y
    set found 0
    for { set radius 0 } { $radius <= 60 && !$found } { incr radius } {
      for { set dx -$radius } { $dx <= $radius && !$found } { incr dx } {
        foreach dy [lsort -unique [list [expr { $radius - abs($dx) }] [expr { abs($dx) - $radius }]]] {
          set try_x [expr { $x + $dx * $step }]
          set try_y [expr { $y + $dy * $step }]
          if { $try_x >= $area_west + $edge && $try_x <= $area_east - $edge \
            && $try_y >= $area_south + $edge && $try_y <= $area_north - $edge && [allowed $try_x $try_y] } {
            lappend centres [list $area $try_x $try_y]
            set found 1
            break
          }
        }
      }
    }
    if { !$found } {
      utl::error FLW 1702 [format "No allowed place for a spare group near (%.1f, %.1f) um in area %s" \
        [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $area]
    }
  }
}

# GROUPS
# Every input of a group's cells is tied to the group's tie cell, and every output is left open. The flops'
# clock pins take the level's core clock, so that the tree builder balances them with the rest and a fix
# needs no clock change. Nothing may use, resize or remove a spare: the gates and tie nets are barred from
# repair now, the flops once the tree is built.
set clock_net [[$block findBTerm core_clk] getNet]
set group_masters {}
foreach { master count } $::env(SPARE_GROUP) {
  set found [$db findMaster ${master}_ASAP7_75t_R]
  if { $found == "NULL" } {
    utl::error FLW 1703 "No cell ${master}_ASAP7_75t_R for the spare groups"
  }
  for { set index 0 } { $index < $count } { incr index } {
    lappend group_masters [list [string tolower $master]_$index $found]
  }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

proc row_at { y } {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $y >= [$box yMin] && $y < [$box yMax] } {
      return $row
    }
  }
  return "NULL"
}

set regions {}
foreach region [$block getRegions] {
  if { [$region getRegionType] != "EXCLUSIVE" } {
    foreach box [$region getBoundaries] {
      lappend regions [list $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}

set group_index 0
set created 0
foreach centre $centres {
  lassign $centre area x y
  set stem [format spare_%02d $group_index]
  set tie_net [odb::dbNet_create $block ${stem}_tie]
  set tie [odb::dbInst_create $block $tie_master ${stem}_tielo]
  [$tie findITerm L] connect $tie_net
  set insts [list $tie]
  foreach entry $group_masters {
    lassign $entry suffix master
    set inst [odb::dbInst_create $block $master ${stem}_$suffix]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in { POWER GROUND } || [$mterm getIoType] != "INPUT" } {
        continue
      }
      if { [$mterm getName] == "CLK" } {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    lappend insts $inst
  }

  # Three rows of cells, centred on the group's place.
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr { $width / 3 + [[$tie getMaster] getWidth] * 4 }]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set row_y [expr { $y - $row_height }]
  set left [expr { $x - $row_width / 2 }]
  set cursor $left
  foreach inst $insts {
    if { $cursor + [[$inst getMaster] getWidth] > $left + $row_width } {
      set row_y [expr { $row_y + $row_height }]
      set cursor $left
    }
    set row [row_at $row_y]
    if { $row == "NULL" } {
      utl::error FLW 1704 "No row under spare group $stem"
    }
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr { $origin + (($cursor - $origin) / $site) * $site }] [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
    foreach entry $regions {
      lassign $entry region box
      if { [inside $x $y $box] } {
        $region addInst $inst
        set group [$block findGroup [$region getName]]
        if { $group != "NULL" } {
          $group addInst $inst
        }
        break
      }
    }
  }
  $tie_net setDoNotTouch 1
  incr created [llength $insts]
  utl::info FLW 1705 [format "%s in %s at (%.2f, %.2f) um, %d cells" $stem $area \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [llength $insts]]
  incr group_index
}
global_connect
utl::info FLW 1706 "$group_index spare groups, $created cells"
