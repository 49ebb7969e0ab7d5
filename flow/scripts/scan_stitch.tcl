set db [ord::get_db]
set block [ord::get_db_block]

# FIRST PLACEMENT
# The pins are placed with the floorplan, so the flow skips its placement without them and the flops have
# no location yet. A quick placement without timing gives the chains their order.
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
    utl::error FLW 1101 "[$inst getName] ([master_of $inst]) has no pin $name"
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
# Synchronizer first stages were kept as plain flops by the scan swap and stay out of every chain.
set domains { core_clk {} ring_clk {} }
foreach inst [$block getInsts] {
  if { ![string match SDFH* [master_of $inst]] } {
    continue
  }
  if { [string match *stage1_q* [$inst getName]] } {
    utl::error FLW 1102 "Synchronizer first stage [$inst getName] is a scan flop"
  }
  set port [clock_port [[pin_of $inst CLK] getNet]]
  if { ![dict exists $domains $port] } {
    utl::error FLW 1103 "Scan flop [$inst getName] is clocked from '$port', not from a clock port"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Orders flops in upright columns, north in one and south in the next, so the chain starts and ends at the
# south edge where the scan pins are. Columns are about 6 um wide and even in number.
proc serpentine { flops } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap flop $flops { lindex $flop 1 }]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set columns [expr { 2 * max(1, round(($east - $west) / (12.0 * $dbu))) }]
  set width [expr { max(1.0, double($east - $west + 1) / $columns) }]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr { min($columns - 1, int(($x - $west) / $width)) }]
    set along [expr { $column % 2 ? -$y : $y }]
    lappend keyed [list $column $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap item $sorted { lindex $item 3 }]
}

# CHAINS
# Chains 0 and 1 split the core flops into a west and an east half of equal count, chain 2 holds the ring
# flops.
set core_flops [lsort -integer -index 1 [dict get $domains core_clk]]
set half [expr { ([llength $core_flops] + 1) / 2 }]
set chains [list \
  [serpentine [lrange $core_flops 0 [expr { $half - 1 }]]] \
  [serpentine [lrange $core_flops $half end]] \
  [serpentine [dict get $domains ring_clk]]]

# STITCHING
# Each scan input is driven from the previous flop's QN, so every link inverts. A chain of odd length ends
# on an inverter, so that every scan output repeats its scan input as many cycles later as the chain is
# long.
set inverter [$db findMaster INVx2_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach chain $chains index { 0 1 2 } {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 1104 "Chain $index has no scan_in or scan_out port"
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
    set last [lindex $chain end]
    set end_inverter [odb::dbInst_create $block $inverter scan_out_inverter_$index]
    [pin_of $end_inverter A] connect $net
    set net [odb::dbNet_create $block scan_out_inverted_$index]
    [pin_of $end_inverter Y] connect $net
  }

  # The RTL ties the scan output low through a buffer, which goes with its tie cell.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if { $old_net != "NULL" } {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if { [string match TIE* [master_of $driver]] } {
        odb::dbInst_destroy $driver
        continue
      }
      set tie_net [[pin_of $driver A] getNet]
      odb::dbInst_destroy $driver
      if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 } {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
      }
    }
    odb::dbNet_destroy $old_net
  }
  $scan_out connect $net

  set domain [expr { $index < 2 ? "core_clk" : "ring_clk" }]
  puts $report [format "chain %d %s %d flops%s first %s last %s" $index $domain [llength $chain] \
    [expr { [llength $chain] % 2 ? ", end inverter" : "" }] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  utl::info FLW 1105 "Scan chain $index on $domain: [llength $chain] flops"
}
close $report
