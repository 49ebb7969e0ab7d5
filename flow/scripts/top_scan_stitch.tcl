set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIRST PLACEMENT
# Every pin is placed with the floorplan, so the flow skips its placement without them. A quick placement
# without timing gives the flops the locations that the chains are ordered by.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced } {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc master_of { inst } {
  return [[$inst getMaster] getName]
}

proc pin_of { inst name } {
  set iterm [$inst findITerm $name]
  if { $iterm == "NULL" } {
    utl::error FLW 1301 "[$inst getName] ([master_of $inst]) has no pin $name"
  }
  return $iterm
}

# Follows a clock net back through buffers, inverters and clock gates to the port that drives it.
proc clock_port { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set input [expr { [string match ICG* [master_of $driver]] ? "CLK" : "A" }]
    set net [[pin_of $driver $input] getNet]
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

# SCAN FLOPS BY CLOCK DOMAIN
# The slices are macros here, so these are the top's own flops. Synchronizer first stages stay out.
set domains { core_clk {} ring_clk {} }
foreach inst [$block getInsts] {
  if { ![string match SDFH* [master_of $inst]] } {
    continue
  }
  if { [string match *stage1_q* [$inst getName]] } {
    utl::error FLW 1302 "Synchronizer first stage [$inst getName] is a scan flop"
  }
  set port [clock_port [[pin_of $inst CLK] getNet]]
  if { ![dict exists $domains $port] } {
    utl::error FLW 1303 "Scan flop [$inst getName] is clocked from '$port', not from a clock port"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Orders flops in upright columns about 6 um wide, taken west to east or east to west. The westmost column
# runs north to south, so a chain that ends there ends at its north, nearest the scan pins on the west edge.
proc snake { flops towards } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap flop $flops { lindex $flop 1 }]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set columns [expr { max(1, round(($east - $west) / (6.0 * $dbu))) }]
  set width [expr { max(1.0, double($east - $west + 1) / $columns) }]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr { min($columns - 1, int(($x - $west) / $width)) }]
    set along [expr { $column % 2 ? $y : -$y }]
    set order [expr { $towards == "east" ? $column : $columns - 1 - $column }]
    lappend keyed [list $order $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap item $sorted { lindex $item 3 }]
}

# CHAINS
# The core flops are cut by height into four bands of equal count. Chain 24 runs east along the lowest band
# and back west along the second, chain 25 likewise along the third and fourth, which holds the west column.
# Both chains then start and end at the west edge, where their scan pins are. Chain 26 holds the ring flops.
set core_flops [lsort -integer -index 2 [dict get $domains core_clk]]
set count [llength $core_flops]
set bands {}
for { set band 0 } { $band < 4 } { incr band } {
  set first [expr { ($band * $count) / 4 }]
  set last [expr { (($band + 1) * $count) / 4 - 1 }]
  lappend bands [lrange $core_flops $first $last]
}
set chains [dict create \
  24 [concat [snake [lindex $bands 0] east] [snake [lindex $bands 1] west]] \
  25 [concat [snake [lindex $bands 2] east] [snake [lindex $bands 3] west]] \
  26 [snake [dict get $domains ring_clk] west]]

# OLD SCAN OUTPUTS
# The RTL ties the top's scan outputs low, possibly from one tie cell, which goes with its buffers.
set tie_nets {}
dict for { index chain } $chains {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_out == "NULL" } {
    utl::error FLW 1304 "Chain $index has no scan_out port"
  }
  set old_net [$scan_out getNet]
  if { $old_net != "NULL" } {
    $scan_out disconnect
    if { $old_net ni $tie_nets } {
      lappend tie_nets $old_net
    }
  }
}
proc remove_tie_tree { net } {
  if { [llength [$net getBTerms]] } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    if { ![string match TIE* [master_of $driver]] && ![regexp {^(BUF|INV|HB)} [master_of $driver]] } {
      utl::error FLW 1305 "Scan output driven by [$driver getName] ([master_of $driver]), not a tie cell"
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_tie_tree $input
    }
  }
}
foreach net $tie_nets {
  remove_tie_tree $net
}

# STITCHING
# Each scan input is driven from the previous flop's QN, so every link inverts. A chain of odd length ends
# on an inverter, so that every scan output repeats its scan input as many cycles later as the chain is long.
set inverter [$db findMaster INVx2_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for { index chain } $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" } {
    utl::error FLW 1306 "Chain $index has no scan_in port"
  }
  if { ![llength $chain] } {
    utl::error FLW 1307 "Chain $index has no flops"
  }
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set si [pin_of $inst SI]
    $si disconnect
    $si connect $net
    set net [[pin_of $inst QN] getNet]
  }
  if { [llength $chain] % 2 } {
    set end_inverter [odb::dbInst_create $block $inverter scan_out_inverter_$index]
    [pin_of $end_inverter A] connect $net
    set net [odb::dbNet_create $block scan_out_inverted_$index]
    [pin_of $end_inverter Y] connect $net
  }
  $scan_out connect $net

  set domain [expr { $index < 26 ? "core_clk" : "ring_clk" }]
  set first [lindex $chain 0]
  set last [lindex $chain end]
  puts $report [format "chain %d %s %d flops%s first %s at (%.1f, %.1f) last %s at (%.1f, %.1f)" $index $domain \
    [llength $chain] [expr { [llength $chain] % 2 ? ", end inverter" : "" }] \
    [$first getName] {*}[lmap value [$first getLocation] { expr { $value / double($dbu) } }] \
    [$last getName] {*}[lmap value [$last getLocation] { expr { $value / double($dbu) } }]]
  utl::info FLW 1308 "Scan chain $index on $domain: [llength $chain] flops"
}
close $report
