set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr { [$die dx] / double($dbu) }]

proc trunk_point { pin_box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }] \
    [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]]
}

# FLOPS AND GATES BACK TO RVT
# Placement's repair made some flops LVT or SLVT. They go back to RVT ahead of the tree, and every later
# repair is barred from them (TOP_TRUNK_DONT_USE).
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^((SDF|DFF|ICG)\S*_ASAP7_75t_)(L|SL)$} $name -> stem] } {
    $inst swapMaster [$db findMaster ${stem}R]
    incr swapped
  }
}
set_dont_use $::env(TOP_TRUNK_DONT_USE)
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) $::env(TOP_TRUNK_DONT_USE)"
utl::info FLW 1601 "$swapped flops and clock gates back to RVT"

# SINKS
# Every sink of the clock port: the slices' clock pins, the clock gates and the registers. The strip is the
# core below the slices, and the west column the core west of them.
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set slice_pins {}
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] } {
    lappend slice_pins $iterm
  } elseif { [string match ICG* [$master getName]] } {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
set strip_top [expr { [$core yMax] / double($dbu) }]
set array_west [expr { [$die xMax] / double($dbu) }]
foreach iterm $slice_pins {
  set box [[$iterm getInst] getBBox]
  set strip_top [expr { min($strip_top, [$box yMin] / double($dbu)) }]
  set array_west [expr { min($array_west, [$box xMin] / double($dbu)) }]
}
set strip_bottom [expr { [$core yMin] / double($dbu) }]
set strip_middle [expr { ($strip_bottom + $strip_top) / 2 }]
set eighth [expr { $die_width / 8 }]
utl::info FLW 1602 [format "%d slice pins, %d gates, %d registers; strip %.2f to %.2f um, slices from x = %.2f um" \
  [llength $slice_pins] [llength $gates] [llength $registers] $strip_bottom $strip_top $array_west]

# TRUNK CELLS AND NETS
# Cells are put at their planned places and legalized with the tree. Each net takes its driver's name and
# output pin, since a netlist reader refuses a cell and a net of the same name. The trunk's nets are clock nets with
# twice the spacing, on M6 and M7, and no repair may touch them. A rule of twice the width was written as
# taper over all of its length, since the kit's width table on M6 and M7 has no width between 0.032 and
# 0.16 um.
set ::trunk_cells {}
set trunk_nets {}
proc trunk_cell { name master location input_net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [expr { round($x * $dbu - [[$inst getMaster] getWidth] / 2.0) }] \
    [expr { round($y * $dbu - [[$inst getMaster] getHeight] / 2.0) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_y]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $name
  return $output
}

# ROOT
set pin_x [lindex [trunk_point [$clock_port getBBox]] 0]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set root [trunk_cell clk_trunk_root BUFx16f_ASAP7_75t_R [list $pin_x [expr { $strip_bottom + 1.5 }]] $clock_net]
lappend trunk_nets $root

# STRIP BRANCH
# An H-tree along the middle of the strip: two arms a level, ending on a tap an eighth of the die apart.
set strip [trunk_cell clk_trunk_strip BUFx16f_ASAP7_75t_R [list $pin_x $strip_middle] $root]
lappend trunk_nets $strip
set level_two {}
foreach half { 0 1 } {
  set first [trunk_cell clk_trunk_strip_$half BUFx16f_ASAP7_75t_R \
    [list [expr { (2 * $half + 1) * 2 * $eighth }] $strip_middle] $strip]
  lappend trunk_nets $first
  foreach quarter { 0 1 } {
    set index [expr { 2 * $half + $quarter }]
    set second [trunk_cell clk_trunk_strip_$half$quarter BUFx16f_ASAP7_75t_R \
      [list [expr { (2 * $index + 1) * $eighth }] $strip_middle] $first]
    lappend trunk_nets $second
    lappend level_two $second
  }
}

# TAPS
# One tap buffer for the registers of each eighth, one more for the clock gates of an eighth that has any,
# and one for the registers of the west column (the ring head's core side), fed from the westmost node.
set tap_nets {}
set gate_count [dict create]
foreach iterm $gates {
  set x [lindex [trunk_point [$iterm getBBox]] 0]
  dict incr gate_count [expr { min(7, int($x / $eighth)) }]
}
for { set k 0 } { $k < 8 } { incr k } {
  set feed [lindex $level_two [expr { $k / 2 }]]
  set x [expr { (2 * $k + 1) * $eighth / 2 }]
  dict set tap_nets tap_$k [trunk_cell clk_tap_$k BUFx12_ASAP7_75t_R [list $x $strip_middle] $feed]
  if { [dict exists $gate_count $k] } {
    dict set tap_nets gate_tap_$k [trunk_cell clk_gate_tap_$k BUFx12_ASAP7_75t_R \
      [list $x [expr { $strip_middle - 2.16 }]] $feed]
  }
}
set west_registers [dict create]
set west_x 0.0
foreach iterm $registers {
  lassign [trunk_point [$iterm getBBox]] x y
  if { $x < $array_west && $y > $strip_top } {
    dict set west_registers $iterm 1
    set west_x [expr { $west_x + $x }]
  }
}
if { [dict size $west_registers] > 0 } {
  set west_x [expr { $west_x / [dict size $west_registers] }]
  dict set tap_nets tap_west [trunk_cell clk_tap_west BUFx12_ASAP7_75t_R \
    [list $west_x [expr { $strip_top + 4.32 }]] [lindex $level_two 0]]
}
foreach iterm $registers {
  if { [dict exists $west_registers $iterm] } {
    $iterm connect [dict get $tap_nets tap_west]
  } else {
    set x [lindex [trunk_point [$iterm getBBox]] 0]
    $iterm connect [dict get $tap_nets tap_[expr { max(0, min(7, int($x / $eighth))) }]]
  }
}
foreach iterm $gates {
  set k [expr { min(7, int([lindex [trunk_point [$iterm getBBox]] 0] / $eighth)) }]
  $iterm connect [dict get $tap_nets gate_tap_$k]
}
dict for { name net } $tap_nets {
  utl::info FLW 1603 [format "%-10s %4d sinks" $name [llength [$net getITerms]]]
}

# SLICE BRANCH
# One buffer for each slice column, under its lower slice's clock pin, drives both of the column's pins. The
# columns hang in pairs from the slice root in the upper part of the strip, on arms of equal length, so that
# the global route moves all four alike.
set columns [dict create]
foreach iterm $slice_pins {
  lassign [trunk_point [$iterm getBBox]] x y
  dict lappend columns [format %.3f $x] $iterm
}
set column_xs [lsort -real [dict keys $columns]]
if { [llength $column_xs] != 4 } {
  utl::error FLW 1604 "The slice pins stand in [llength $column_xs] columns, not four"
}
set pair_xs [list [expr { ([lindex $column_xs 0] + [lindex $column_xs 1]) / 2 }] \
  [expr { ([lindex $column_xs 2] + [lindex $column_xs 3]) / 2 }]]
set slice_root [trunk_cell clk_trunk_slice BUFx16f_ASAP7_75t_R \
  [list [expr { ([lindex $pair_xs 0] + [lindex $pair_xs 1]) / 2 }] [expr { $strip_top - 11.88 }]] $root]
lappend trunk_nets $slice_root
foreach pair { 0 1 } {
  set pair_net [trunk_cell clk_trunk_pair_$pair BUFx16f_ASAP7_75t_R \
    [list [lindex $pair_xs $pair] [expr { $strip_top - 7.56 }]] $slice_root]
  lappend trunk_nets $pair_net
  foreach side { 0 1 } {
    set column [expr { 2 * $pair + $side }]
    set column_net [trunk_cell clk_trunk_column_$column BUFx16f_ASAP7_75t_R \
      [list [lindex $column_xs $column] [expr { $strip_top - 3.24 }]] $pair_net]
    lappend trunk_nets $column_net
    foreach iterm [dict get $columns [lindex $column_xs $column]] {
      $iterm connect $column_net
    }
  }
}

# RULES
# The trunk's nets carry the tap buffers' and slice pins' loads only, so the leaves' tree builder never sees
# them. Their cells stay as placed and sized.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers M6-M7 [get_nets [lmap net $trunk_nets { $net getName }]]
set_dont_touch [get_cells $::trunk_cells]
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]
detailed_placement
estimate_parasitics -placement

# RING CLOCK
# The ring clock gets its tree first, with the flow's own settings. Built in one call with the core clock's
# leaves and their larger clusters, it came out one level deeper, and its registers spread by 52 ps at the
# fast corner, which broke hold at the ring's input ports in the flat timing.
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [[[$block findBTerm ring_clk] getNet] getName]

# LEAVES
# The tree builder then runs on the tap nets and on every clock gate's own net, and nowhere else.
set leaf_nets [lmap net [dict values $tap_nets] { $net getName }]
foreach iterm $gates {
  lappend leaf_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) "$::env(TOP_TRUNK_CTS_ARGS) -clk_nets {$leaf_nets}"
utl::info FLW 1605 "[llength $::trunk_cells] trunk cells, [llength $trunk_nets] trunk nets, [llength $leaf_nets] nets for the tree builder"
