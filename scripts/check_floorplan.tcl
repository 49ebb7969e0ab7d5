set failures 0

proc report { result name detail } {
  global failures
  puts [format "%-4s %-22s %s" $result $name $detail]
  if { $result == "FAIL" } {
    incr failures
  }
}

proc check { name passed detail } {
  report [expr { $passed ? "PASS" : "FAIL" }] $name $detail
}

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# FLOW SETTINGS
proc read_settings { path } {
  set settings {}
  set file [open $path]
  while { [gets $file line] >= 0 } {
    while { [string index $line end] == "\\" && [gets $file next] >= 0 } {
      set line "[string range $line 0 end-1] [string trim $next]"
    }
    if { [regexp {^export\s+([A-Z_0-9]+)\s*\??=\s*(.*)$} $line -> name value] } {
      dict set settings $name [string trim $value]
    }
  }
  close $file
  return $settings
}

proc setting { settings name } {
  if { ![dict exists $settings $name] } {
    error "flow setting $name is missing"
  }
  return [dict get $settings $name]
}

proc signal_bterms { block } {
  set bterms {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni { POWER GROUND } } {
      lappend bterms $bterm
    }
  }
  return $bterms
}

# Returns the edge (south, north, west, east) that a pin touches, or "none".
proc pin_edge { bterm die } {
  set box [$bterm getBBox]
  foreach { edge touches } [list \
    south [expr { [$box yMin] == [$die yMin] }] north [expr { [$box yMax] == [$die yMax] }] \
    west [expr { [$box xMin] == [$die xMin] }] east [expr { [$box xMax] == [$die xMax] }]] {
    if { $touches } {
      return $edge
    }
  }
  return none
}

proc pin_layer { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [$box getTechLayer]
    }
  }
  error "pin [$bterm getName] has no shape"
}

# CORE
# A DEF has no core box, and its rows stop at the macros, so the core is the box around the rows and macros.
# Returns { west south east north } in database units.
proc core_box { block } {
  set boxes {}
  foreach row [$block getRows] {
    lappend boxes [$row getBBox]
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend boxes [$inst getBBox]
    }
  }
  if { ![llength $boxes] } {
    error "no rows in the DEF"
  }
  set core [list [[lindex $boxes 0] xMin] [[lindex $boxes 0] yMin] [[lindex $boxes 0] xMax] [[lindex $boxes 0] yMax]]
  foreach box $boxes {
    lassign $core west south east north
    set core [list [expr { min($west, [$box xMin]) }] [expr { min($south, [$box yMin]) }] \
      [expr { max($east, [$box xMax]) }] [expr { max($north, [$box yMax]) }]]
  }
  return $core
}

proc core_area { core } {
  lassign $core west south east north
  return [expr { [microns [expr { $east - $west }]] * [microns [expr { $north - $south }]] }]
}

# UTILIZATION
proc check_utilization { block low high } {
  set core [core_box $block]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr { $used + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
  set percent [expr { 100 * $used / [core_area $core] }]
  check utilization [expr { $percent >= $low && $percent <= $high }] \
    [format "%.1f%% of the core in cells, taps and macros (limits %s to %s%%)" $percent $low $high]
}

# SCAN
# Every flop but a synchronizer's first stage must be a scan flop. Chains count once they are stitched, that is
# once a scan input reaches a scan flop, since the RTL leaves the level's own scan inputs unread.
proc check_scan { block chains } {
  set plain {}
  set scan_flops {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [is_spare $inst] } {
      continue
    }
    if { [string match SDF* $name] } {
      lappend scan_flops $inst
    } elseif { [regexp {^(DFF|DHL|DLL)} $name] && ![string match *stage1_q* [$inst getName]] } {
      lappend plain "[$inst getName] ($name)"
    }
  }
  check scan_flops [expr { ![llength $plain] }] \
    "[llength $scan_flops] scan flops, [llength $plain] other flops or latches: [lrange $plain 0 4]"

  set own 0
  set into_slices 0
  foreach bterm [$block getBTerms] {
    if { [string match scan_in* [$bterm getName]] && [$bterm getNet] != "NULL" } {
      switch [chain_start [$bterm getNet] 64] {
        flop { incr own }
        slice { incr into_slices }
      }
    }
  }
  if { !$own } {
    report SKIP scan_chains "chains are not stitched yet: no scan input reaches a scan flop\
      ($into_slices go to slice pins), $chains expected"
    return
  }
  if { $into_slices } {
    check scan_chains [expr { $own + $into_slices == $chains }] \
      "[expr { $own + $into_slices }] scan inputs start a chain ($into_slices of them in a slice), $chains expected"
    return
  }
  check_chains $block $chains [llength $scan_flops]
}

# CHAINS OF A LEVEL WITHOUT SLICES
# Each scan_in[i] must reach scan_out[i] through scan flops of one clock domain, without inverting, with the
# core chains balanced, and every scan flop in exactly one chain.
proc check_chains { block chains flop_count } {
  set lengths {}
  set faults {}
  set in_chains 0
  for { set index 0 } { $index < $chains } { incr index } {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      lappend faults "scan_in\[$index\] is not connected"
      continue
    }
    lassign [trace_chain [$bterm getNet]] end flops inversions
    set domains [lsort -unique [lmap flop $flops { clock_port [[$flop findITerm CLK] getNet] }]]
    set synchronizers [lmap flop $flops { expr { [string match *stage1_q* [$flop getName]] ? [$flop getName] : [continue] } }]
    lappend lengths [llength $flops]
    incr in_chains [llength $flops]
    if { $end != "scan_out\[$index\]" } {
      lappend faults "chain $index ends at '$end'"
    }
    if { [llength $domains] != 1 || [lindex $domains 0] == "" } {
      lappend faults "chain $index spans clock domains {$domains}"
    }
    if { $inversions % 2 } {
      lappend faults "chain $index inverts"
    }
    if { [llength $synchronizers] } {
      lappend faults "chain $index holds synchronizer first stages [lrange $synchronizers 0 2]"
    }
    report INFO chain_$index "[llength $flops] flops on $domains, $inversions inversions, ends at $end"
  }
  if { [llength $lengths] >= 2 && abs([lindex $lengths 0] - [lindex $lengths 1]) > 1 } {
    lappend faults "core chains of [lindex $lengths 0] and [lindex $lengths 1] flops are not balanced"
  }
  if { $in_chains != $flop_count } {
    lappend faults "$in_chains of $flop_count scan flops are in a chain"
  }
  check scan_chains [expr { ![llength $faults] && [llength $lengths] == $chains }] \
    [expr { [llength $faults] ? [lrange $faults 0 4] : "$chains chains of {$lengths} flops" }]
}

# Walks a chain from a net. Returns the scan output port it ends at (or "none"), its flops in order, and the
# number of inversions on the way (each flop's QN and each inverter).
proc trace_chain { net } {
  set flops {}
  set inversions 0
  set visited {}
  while { 1 } {
    set found [chain_loads $net 0]
    if { [llength $found] != 1 } {
      return [list [expr { [llength $found] ? "a fork" : "none" }] $flops $inversions]
    }
    lassign [lindex $found 0] kind object parity
    incr inversions $parity
    if { $kind == "port" } {
      return [list [$object getName] $flops $inversions]
    }
    if { [dict exists $visited [$object getName]] } {
      return [list "a loop" $flops $inversions]
    }
    dict set visited [$object getName] 1
    lappend flops $object
    incr inversions
    set net [[$object findITerm QN] getNet]
    if { $net == "NULL" } {
      return [list "none" $flops $inversions]
    }
  }
}

# The scan inputs and scan output ports that a net reaches through buffers and inverters, each as
# { flop INST parity } or { port BTERM parity }.
proc chain_loads { net parity } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend found [list port $bterm $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] == "SI" && [string match SDF* $master] } {
      lappend found [list flop $inst $parity]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] && $parity < 64 } {
      set step [expr { [regexp {^(CK)?INV} $master] ? 1 : 0 }]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found {*}[chain_loads [$output getNet] [expr { $parity + $step }]]
        }
      }
    }
  }
  return $found
}

# Follows a clock net back through buffers, inverters and clock gates to its port.
proc clock_port { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] == "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set input [$driver findITerm [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Follows a net through buffers and tells whether it reaches a scan flop's SI, a slice's scan input, or neither.
proc chain_start { net depth } {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && $pin == "SI" } {
      return flop
    }
    if { [$master getName] == "pf_slice" && [string match scan_in* $pin] } {
      return slice
    }
    if { $depth > 0 && [$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          set found [chain_start [$output getNet] [expr { $depth - 1 }]]
          if { $found != "none" } {
            return $found
          }
        }
      }
    }
  }
  return none
}

proc check_layers { block settings expected_max supply_max } {
  set tech [$block getTech]
  set max_name [setting $settings MAX_ROUTING_LAYER]
  check routing_setting [expr { $max_name == $expected_max }] "MAX_ROUTING_LAYER is $max_name, $expected_max expected"
  set max_level [[$tech findLayer $expected_max] getRoutingLevel]
  set supply_level [[$tech findLayer $supply_max] getRoutingLevel]

  set high_pins {}
  foreach bterm [signal_bterms $block] {
    if { [[pin_layer $bterm] getRoutingLevel] > $max_level } {
      lappend high_pins [$bterm getName]
    }
  }
  set high_supply {}
  foreach net [$block getNets] {
    if { [$net getSigType] in { POWER GROUND } } {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getRoutingLevel] > $supply_level } {
            lappend high_supply [$net getName]
          }
        }
      }
    }
  }

  # Signal wires are read from the DEF's NETS section, where each segment names its layer.
  set file [open $::env(DEF)]
  set def [read $file]
  close $file
  set nets_start [string first "\nNETS " $def]
  set nets [expr { $nets_start < 0 ? "" : [string range $def $nets_start [string first "\nEND NETS" $def $nets_start]] }]
  set high_wires 0
  foreach { - layer } [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $nets] {
    set tech_layer [$tech findLayer $layer]
    if { $tech_layer == "NULL" } {
      error "DEF wire on unknown layer $layer"
    }
    if { [$tech_layer getRoutingLevel] > $max_level } {
      incr high_wires
    }
  }
  check signal_layers [expr { ![llength $high_pins] && !$high_wires }] \
    "pins above $expected_max: [llength $high_pins], wire segments above it: $high_wires"
  check supply_layers [expr { ![llength $high_supply] }] \
    "supply nets with wires above $supply_max: [lsort -unique $high_supply]"
}

# SLICE
proc check_slice { block settings } {
  set die [$block getDieArea]
  set core [core_box $block]
  check_utilization $block {*}[setting $settings SLICE_UTILIZATION_RANGE]

  # Pins
  set off_edge {}
  set bterms [signal_bterms $block]
  foreach bterm $bterms {
    if { [pin_edge $bterm $die] != "south" } {
      lappend off_edge "[$bterm getName] ([pin_edge $bterm $die])"
    }
  }
  check south_pins [expr { ![llength $off_edge] && [llength $bterms] }] \
    "[expr { [llength $bterms] - [llength $off_edge] }] of [llength $bterms] signal pins on the south edge\
    [expr { [llength $off_edge] ? "off it: [lrange $off_edge 0 4]" : "" }]"

  # SRAM columns
  set die_middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set faults {}
  set tags {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set pin_sum 0
    set pin_count 0
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ni { POWER GROUND } } {
        set pin_box [$iterm getBBox]
        set pin_sum [expr { $pin_sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
        incr pin_count
      }
    }
    set center [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set pins_east [expr { $pin_sum / $pin_count > $center }]
    set west_column [expr { $center < $die_middle }]
    if { $pins_east != $west_column } {
      lappend faults "[$inst getName] ([$inst getOrient]) faces away from the middle"
    }
    if { ($west_column && [$box xMin] != [lindex $core 0]) || (!$west_column && [$box xMax] != [lindex $core 2]) } {
      lappend faults "[$inst getName] is not on its core edge"
    }
    if { [string match fakeram7_128x64 [$master getName]] } {
      lappend tags $inst
      if { [$box yMin] != [lindex $core 1] } {
        lappend faults "[$inst getName] is not flush with the south core edge"
      }
    }
  }
  check macro_orientation [expr { ![llength $faults] && [llength $tags] == 2 }] \
    [expr { [llength $faults] ? $faults : "[llength $tags] tag SRAMs at the south end, every SRAM on its core edge with pins facing the middle" }]

  # ECO keep-outs
  set free [core_area $core]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set free [expr { $free - [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]] }]
    }
  }
  set share [setting $settings SLICE_ECO_KEEPOUT_SHARE]
  foreach bank { 0 1 } {
    set region [$block findRegion eco_keepout_$bank]
    if { $region == "NULL" } {
      check eco_keepout_$bank 0 "region eco_keepout_$bank is missing"
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set area [expr { [microns [$box getDX]] * [microns [$box getDY]] }]
    set intruders 0
    foreach inst [$block getInsts] {
      set group [$inst getGroup]
      set member [expr { $group != "NULL" && [$group getName] == "eco_keepout_$bank" }]
      set inst_box [$inst getBBox]
      if { !$member && [$inst_box xMin] < [$box xMax] && [$inst_box xMax] > [$box xMin] \
        && [$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin] } {
        incr intruders
      }
    }
    set beside {}
    foreach tag $tags {
      set tag_box [$tag getBBox]
      set distance [expr { max([$box xMin] - [$tag_box xMax], [$tag_box xMin] - [$box xMax]) }]
      if { [$box yMin] == [$tag_box yMin] && $distance >= 0 && [microns $distance] <= 10 } {
        set beside [$tag getName]
      }
    }
    check eco_keepout_$bank [expr { !$intruders && $beside != "" && $area >= 0.8 * $share * $free \
      && $area <= 1.2 * $share * $free && [$region getRegionType] == "EXCLUSIVE" }] \
      [format "%.0f um2 (%.1f%% of the free area) beside %s, %s, %d cells inside that are not its own" \
        $area [expr { 100 * $area / $free }] [expr { $beside == "" ? "no tag SRAM" : $beside }] \
        [$region getRegionType] $intruders]
  }

  check_scan $block 3
  check_layers $block $settings M6 M6
}

# SPARE CELLS
# Spare groups are named spare_NN_KIND_K, each with one tie cell spare_NN_tielo.
proc is_spare { inst } {
  return [regexp {^spare_[0-9]+_} [$inst getName]]
}

proc box_contains { box x y } {
  lassign $box west south east north
  return [expr { $x >= $west && $x <= $east && $y >= $south && $y <= $north }]
}

proc boxes_overlap { box inst_box } {
  lassign $box west south east north
  return [expr { [$inst_box xMin] < $east && [$inst_box xMax] > $west && [$inst_box yMin] < $north \
    && [$inst_box yMax] > $south }]
}

proc check_spares { block settings } {
  set dbu [$block getDbUnitsPerMicron]

  # Kinds and count
  set expected_kinds [dict create TIELOx1_ASAP7_75t_R 1]
  foreach { master count } [setting $settings SPARE_GROUP] {
    dict incr expected_kinds ${master}_ASAP7_75t_R $count
  }
  set expected_groups 0
  foreach { area columns rows } [setting $settings SPARE_LATTICE] {
    incr expected_groups [expr { $columns * $rows }]
  }
  set groups [dict create]
  set design_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [is_spare $inst] } {
      regexp {^spare_([0-9]+)_} [$inst getName] -> index
      dict lappend groups $index $inst
    } elseif { [$master getType] == "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend design_cells $inst
    }
  }
  set faults {}
  dict for { index insts } $groups {
    set kinds [dict create]
    foreach inst $insts {
      dict incr kinds [[$inst getMaster] getName]
    }
    foreach kind [lsort -unique [concat [dict keys $kinds] [dict keys $expected_kinds]]] {
      set have [expr { [dict exists $kinds $kind] ? [dict get $kinds $kind] : 0 }]
      set want [expr { [dict exists $expected_kinds $kind] ? [dict get $expected_kinds $kind] : 0 }]
      if { $have != $want } {
        lappend faults "group $index has $have $kind, $want expected"
      }
    }
  }
  set spare_count [tcl::mathop::+ 0 {*}[lmap insts [dict values $groups] { llength $insts }]]
  set share [expr { [llength $design_cells] ? 100.0 * $spare_count / [llength $design_cells] : 0 }]
  check spare_count [expr { [dict size $groups] == $expected_groups && ![llength $faults] && $share <= 2.0 }] \
    [expr { [llength $faults] ? [lrange $faults 0 4] : [format "%d groups of %d cells, %d spare cells, %.2f%%\
      of %d standard cells (%d groups expected, at most 2%%)" [dict size $groups] \
      [tcl::mathop::+ {*}[dict values $expected_kinds]] $spare_count $share [llength $design_cells] $expected_groups] }]

  # Tie-offs
  # Every input is on its group's tie net, a flop's clock on the core clock, and every output is open.
  set faults {}
  dict for { index insts } $groups {
    set tie_net "NULL"
    foreach inst $insts {
      if { [string match TIELO* [[$inst getMaster] getName]] } {
        set tie_net [[$inst findITerm L] getNet]
      }
    }
    if { $tie_net == "NULL" } {
      lappend faults "group $index has no driven tie net"
      continue
    }
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] in { POWER GROUND } } {
          continue
        }
        set net [$iterm getNet]
        set pin "[$inst getName]/[$mterm getName]"
        if { [$mterm getIoType] == "OUTPUT" } {
          if { [string match TIELO* [[$inst getMaster] getName]] } {
            continue
          }
          if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
            lappend faults "$pin drives [$net getName]"
          }
        } elseif { [$mterm getName] == "CLK" } {
          if { $net == "NULL" || [clock_port $net] != "core_clk" } {
            lappend faults "$pin is not on core_clk"
          }
        } elseif { $net == "NULL" || [$net getId] != [$tie_net getId] } {
          lappend faults "$pin is not on the group's tie net"
        }
      }
    }
  }
  check spare_ties [expr { ![llength $faults] && [dict size $groups] }] \
    [expr { [llength $faults] ? [lrange $faults 0 4] : "every input on its group's tie cell or on core_clk, every output open" }]

  # Places
  # None in an exclusive region, a macro's halo or between the slices, or in a row of the clock trunk.
  set keepouts {}
  foreach region [$block getRegions] {
    if { [$region getRegionType] == "EXCLUSIVE" } {
      foreach box [$region getBoundaries] {
        lappend keepouts [list "[$region getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  set halo_x [expr { round([setting $settings MACRO_ROWS_HALO_X] * $dbu) }]
  set halo_y [expr { round([setting $settings MACRO_ROWS_HALO_Y] * $dbu) }]
  set slice_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      set name [expr { [[$inst getMaster] getName] == "pf_slice" ? "slice" : "halo" }]
      lappend keepouts [list "[$inst getName] $name" [list [expr { [$box xMin] - $halo_x }] \
        [expr { [$box yMin] - $halo_y }] [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]]
      if { $name == "slice" } {
        lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if { [llength $slice_boxes] } {
    set array [lindex $slice_boxes 0]
    foreach box $slice_boxes {
      lassign $array west south east north
      lassign $box box_west box_south box_east box_north
      set array [list [expr { min($west, $box_west) }] [expr { min($south, $box_south) }] \
        [expr { max($east, $box_east) }] [expr { max($north, $box_north) }]]
    }
    lappend keepouts [list "channels between slices" $array]
  }
  set trunk_rows [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^clk_(trunk_|tap_|gate_tap_)} [$inst getName]] } {
      dict set trunk_rows [[$inst getBBox] yMin] [$inst getName]
    }
  }
  set faults {}
  dict for { index insts } $groups {
    foreach inst $insts {
      set box [$inst getBBox]
      foreach entry $keepouts {
        lassign $entry name keepout
        if { [boxes_overlap $keepout $box] } {
          lappend faults "[$inst getName] in $name"
        }
      }
      if { [dict exists $trunk_rows [$box yMin]] } {
        lappend faults "[$inst getName] in the row of [dict get $trunk_rows [$box yMin]]"
      }
    }
  }
  check spare_places [expr { ![llength $faults] && [dict size $groups] }] \
    [expr { [llength $faults] ? [lrange $faults 0 4] : "no spare in an exclusive region, a macro halo,\
      the channels between slices or a trunk row ([dict size $trunk_rows] trunk rows)" }]

  # Reach
  # Manhattan distance from each standard cell to the centre of its nearest group, with a limit of its own
  # for cells between the slices.
  set centres {}
  dict for { index insts } $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      set box [$inst getBBox]
      set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
      set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
    }
    lappend centres [list [expr { $sum_x / [llength $insts] }] [expr { $sum_y / [llength $insts] }]]
  }
  set worst [dict create area 0.0 channel 0.0]
  set worst_cell [dict create area "" channel ""]
  foreach inst $design_cells {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set nearest inf
    foreach centre $centres {
      set nearest [expr { min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])) }]
    }
    set kind [expr { [info exists array] && [box_contains $array $x $y] ? "channel" : "area" }]
    if { $nearest > [dict get $worst $kind] } {
      dict set worst $kind $nearest
      dict set worst_cell $kind [$inst getName]
    }
  }
  set reach [expr { [dict get $worst area] / $dbu }]
  set limit [setting $settings SPARE_REACH]
  check spare_reach [expr { [llength $centres] && $reach <= $limit }] \
    [format "farthest standard cell %.1f um from a group (%s), limit %s um" $reach [dict get $worst_cell area] $limit]
  if { [info exists array] } {
    set reach [expr { [dict get $worst channel] / $dbu }]
    set limit [setting $settings SPARE_CHANNEL_REACH]
    check spare_channel_reach [expr { [llength $centres] && $reach <= $limit }] \
      [format "farthest cell between the slices %.1f um from a group (%s), limit %s um" $reach \
        [dict get $worst_cell channel] $limit]
  }
}

# PIN ORDER
# The order of each edge is read from the "Pin order" tables of the interface specification. A row gives a
# range of pins and their order in one of a few fixed phrasings. Any other phrasing, or a row whose pins do
# not fill its range, fails the check.
proc read_pin_tables { path } {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set start [lsearch -exact $lines "Pin order"]
  if { $start < 0 } {
    error "$path has no Pin order section"
  }
  set tables {}
  set edge ""
  for { set index [expr { $start + 2 }] } { $index < [llength $lines] } { incr index } {
    set line [lindex $lines $index]
    if { [regexp {^(=+|-+|~+)$} $line] } {
      break
    }
    if { [regexp {^The (south|west) edge holds (\d+) pins, numbered 1 to (\d+) from (\w+) to (\w+)\.} \
      $line -> edge count last from to] } {
      set direction [dict get {south {west east} west {south north}} $edge]
      if { $count != $last || "$from $to" != [join $direction] } {
        error "the $edge edge is numbered 1 to $last from $from to $to"
      }
    } elseif { [string trim $line] == ".. list-table::" && $edge != "" } {
      dict set tables $edge [list $count [list_table_rows $lines [expr { $index + 1 }]]]
      set edge ""
    }
  }
  foreach edge { south west } {
    if { ![dict exists $tables $edge] } {
      error "no pin order table for the $edge edge"
    }
  }
  return $tables
}

# Returns the body rows of the list-table that starts at a line, each as its list of cells.
proc list_table_rows { lines index } {
  set header_rows 0
  set rows {}
  for {} { $index < [llength $lines] } { incr index } {
    set line [lindex $lines $index]
    if { [string trim $line] == "" } {
      continue
    }
    if { ![string match "  *" $line] } {
      break
    }
    if { [regexp {^\s+:header-rows:\s*(\d+)} $line -> header_rows] || [regexp {^\s+:\S+:} $line] } {
      continue
    }
    if { [regexp {^\s*\* - (.*)$} $line -> text] } {
      lappend rows [list $text]
    } elseif { [regexp {^\s*- (.*)$} $line -> text] && [llength $rows] } {
      lset rows end [concat [lindex $rows end] [list $text]]
    } elseif { [llength $rows] } {
      lset rows end end "[lindex $rows end end] [string trim $line]"
    } else {
      error "unreadable table line '$line'"
    }
  }
  return [lrange $rows $header_rows end]
}

# Evaluates a pin or bit number such as "40c+39" or "270 + 42(l-2)" for the loop variables given.
proc evaluate { text variables } {
  set expression [regsub -all {(\d)\s*([a-z(])} $text {\1*\2}]
  foreach { variable value } $variables {
    set expression [regsub -all "\\m$variable\\M" $expression $value]
  }
  if { ![regexp {^[0-9+*() -]+$} $expression] } {
    error "unreadable number '$text'"
  }
  return [expr $expression]
}

proc expand_items { text variables previous } {
  set loop {}
  if { [regexp {^(.*) for ([a-z]) = (\d+) to (\d+)$} $text -> text variable low high] } {
    set loop [list $variable $low $high]
  } else {
    set loop [list "" 0 0]
  }
  lassign $loop variable low high
  set names {}
  for { set value $low } { $value <= $high } { incr value } {
    set scope [expr { $variable == "" ? $variables : [concat $variables [list $variable $value]] }]
    foreach item [split $text ","] {
      set item [string trim $item]
      if { [regexp {^``([a-z_]+)\[([^]]+)\]``$} $item -> name bit] } {
        lappend names "${name}\[[evaluate $bit $scope]\]"
      } elseif { [regexp {^``([a-z_]+)`` bits (.+) (down|up) to (.+)$} $item -> name from way to] } {
        set from [evaluate $from $scope]
        set to [evaluate $to $scope]
        set step [expr { $way == "down" ? -1 : 1 }]
        if { ($to - $from) * $step < 0 } {
          error "'$item' counts the wrong way"
        }
        for { set bit $from } { $bit != $to + $step } { incr bit $step } {
          lappend names "${name}\[$bit\]"
        }
      } elseif { [regexp {^``([a-z_]+)``$} $item -> name] } {
        lappend names $name
      } elseif { [regexp {^``([a-z_]+_)\*`` in the same order$} $item -> prefix] } {
        set common [lindex $previous 0]
        foreach name $previous {
          while { ![string match "$common*" $name] } {
            set common [string range $common 0 end-1]
          }
        }
        set common [string range $common 0 [string last _ $common]]
        if { $common == "" } {
          error "'$item' follows a row with no common prefix"
        }
        foreach name $previous {
          lappend names "$prefix[string range $name [string length $common] end]"
        }
      } else {
        error "unreadable item '$item'"
      }
    }
  }
  return $names
}

# Returns an edge's pin names in table order, checking each row against its pin range.
proc expand_pin_table { edge count rows } {
  set names {}
  set templates {}
  set previous {}
  foreach row $rows {
    switch [llength $row] {
      2 { lassign $row pins order; set group "" }
      3 { lassign $row pins group order }
      default { error "$edge row '$row' has [llength $row] cells" }
    }
    set order [regsub -all {\s+} [string trim $order] " "]
    if { ![regexp {^(\d+)(?: to (\d+))?$} $pins -> first last] } {
      error "$edge row with pins '$pins'"
    }
    if { $last == "" } {
      set last $first
    }
    if { $first != [llength $names] + 1 } {
      error "$edge row $pins does not follow pin [llength $names]"
    }

    if { [regexp {^per (channel|lane) ([a-z]), (\d+) pins from ([^:,]+)(?:: (.*)|, as (.*))$} $order \
      -> kind variable size start items same] } {
      if { ![regexp {^(channels|lanes) (\d+) (to|and) (\d+)$} $group -> group_kind low word high] \
        || $group_kind != "${kind}s" || ($word == "and" && $high != $low + 1) } {
        error "$edge row $pins: group '$group' for a row per $kind"
      }
      if { $items == "" } {
        if { ![dict exists $templates $same] } {
          error "$edge row $pins: no row for '$same'"
        }
        set items [dict get $templates $same]
      }
      dict set templates $group $items
      set row_names {}
      for { set value $low } { $value <= $high } { incr value } {
        if { [evaluate $start [list $variable $value]] != $first + [llength $row_names] } {
          error "$edge row $pins: $kind $value does not start at pin [evaluate $start [list $variable $value]]"
        }
        set part [expand_items $items [list $variable $value] $previous]
        if { [llength $part] != $size } {
          error "$edge row $pins: $kind $value has [llength $part] pins, not $size"
        }
        lappend row_names {*}$part
      }
    } else {
      set row_names [expand_items $order {} $previous]
    }

    if { [llength $row_names] != $last - $first + 1 } {
      error "$edge row $pins lists [llength $row_names] pins"
    }
    lappend names {*}$row_names
    set previous $row_names
  }
  if { [llength $names] != $count || [llength [lsort -unique $names]] != $count } {
    error "the $edge table lists [llength $names] pins, [llength [lsort -unique $names]] of them distinct, for $count"
  }
  return $names
}

proc check_order { name actual expected direction } {
  set first_difference -1
  set differences 0
  for { set index 0 } { $index < max([llength $expected], [llength $actual]) } { incr index } {
    if { [lindex $expected $index] != [lindex $actual $index] } {
      incr differences
      if { $first_difference < 0 } {
        set first_difference $index
      }
    }
  }
  check $name [expr { $first_difference < 0 }] [expr { $first_difference < 0 ?
    "[llength $actual] pins $direction in the order of the interface specification" :
    "[llength $actual] pins, $differences out of place; pin [expr { $first_difference + 1 }] $direction is\
    '[lindex $actual $first_difference]', the interface specification gives '[lindex $expected $first_difference]'" }]
}

# TOP
proc check_top { block settings } {
  set die [$block getDieArea]

  # Outline
  set aspect [setting $settings TOP_ASPECT]
  check die_outline [expr { [$die dx] == $aspect * [$die dy] }] \
    [format "die %.3f x %.3f um, %s times as wide as tall exactly (%d and %d database units)" \
      [microns [$die dx]] [microns [$die dy]] $aspect [$die dx] [$die dy]]

  # Pins
  set south {}
  set west {}
  set elsewhere {}
  foreach bterm [signal_bterms $block] {
    set edge [pin_edge $bterm $die]
    if { $edge == "south" } {
      lappend south [list [[$bterm getBBox] xMin] [$bterm getName]]
    } elseif { $edge == "west" } {
      lappend west [list [[$bterm getBBox] yMin] [$bterm getName]]
    } else {
      lappend elsewhere "[$bterm getName] ($edge)"
    }
  }
  check pin_edges [expr { ![llength $elsewhere] }] \
    "[llength $south] pins on the south edge, [llength $west] on the west edge, [llength $elsewhere] elsewhere\
    [expr { [llength $elsewhere] ? "([lrange $elsewhere 0 4])" : "" }]"
  set south_names [lmap pin [lsort -integer -index 0 $south] { lindex $pin 1 }]
  set west_names [lmap pin [lsort -integer -index 0 $west] { lindex $pin 1 }]
  set document [expr { [info exists ::env(INTERFACE_DOC)] ? $::env(INTERFACE_DOC) : "doc/interface.rst" }]
  if { [catch {
    set tables [read_pin_tables $document]
    set expected_south [expand_pin_table south {*}[dict get $tables south]]
    set expected_west [expand_pin_table west {*}[dict get $tables west]]
  } error] } {
    check pin_order_table 0 "$document: $error"
    check south_order 0 "no order to compare with"
    check west_order 0 "no order to compare with"
  } else {
    check pin_order_table 1 "$document: [llength $expected_south] south and [llength $expected_west] west pins"
    check_order south_order $south_names $expected_south "from the west"
    check_order west_order $west_names $expected_west "from the south"
    if { [info exists ::env(EXPECTED_ORDER_FILE)] } {
      set file [open $::env(EXPECTED_ORDER_FILE) w]
      foreach name $expected_south {
        puts $file "south $name"
      }
      foreach name $expected_west {
        puts $file "west $name"
      }
      close $file
    }
  }

  # Slices and channels
  set slices {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "pf_slice" } {
      lappend slices $inst
    }
  }
  set faults {}
  set widest 0
  set limit [setting $settings TOP_CHANNEL]
  set strip [microns [$die yMax]]
  foreach inst $slices {
    set box [$inst getBBox]
    set strip [expr { min($strip, [microns [expr { [$box yMin] - [$die yMin] }]]) }]
    if { [$inst getOrient] != "R0" } {
      lappend faults "[$inst getName] is [$inst getOrient], its pins must face south"
    }
    set east_gap {}
    set north_gap {}
    foreach other $slices {
      set other_box [$other getBBox]
      set overlap_y [expr { min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin]) }]
      set overlap_x [expr { min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin]) }]
      if { $overlap_y > 0 && [$other_box xMin] >= [$box xMax] } {
        lappend east_gap [microns [expr { [$other_box xMin] - [$box xMax] }]]
      }
      if { $overlap_x > 0 && [$other_box yMin] >= [$box yMax] } {
        lappend north_gap [microns [expr { [$other_box yMin] - [$box yMax] }]]
      }
    }
    foreach gap [list [lindex [lsort -real $east_gap] 0] [lindex [lsort -real $north_gap] 0]] {
      if { $gap != "" } {
        set widest [expr { max($widest, $gap) }]
      }
    }
  }
  check slices [expr { [llength $slices] == 8 && ![llength $faults] }] \
    [expr { [llength $faults] ? $faults : "[llength $slices] slices, pins facing south" }]
  check channels [expr { $widest > 0 && $widest <= $limit }] \
    [format "widest channel between slices %.3f um (limit %s um)" $widest $limit]
  check south_strip [expr { $strip >= [setting $settings TOP_STRIP_HEIGHT] - 1 }] \
    [format "lowest slice %.2f um above the south edge (strip %s um)" $strip [setting $settings TOP_STRIP_HEIGHT]]

  check_scan $block 27
  check_layers $block $settings M7 M9
}

# RUN
# Anything that cannot be read or computed ends the check with a failure.
if { [catch {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  set block [ord::get_db_block]
  if { $block == "NULL" || [$block getName] != $::env(LEVEL) } {
    error "$::env(DEF) holds no design $::env(LEVEL)"
  }
  set settings [read_settings $::env(CONFIG)]
  puts "Floorplan check of $::env(LEVEL) in $::env(DEF)"
  # A routed slice is filled, so only its spares are judged there (CHECK_PARTS=spares).
  if { [info exists ::env(CHECK_PARTS)] && $::env(CHECK_PARTS) == "spares" } {
    check_spares $block $settings
  } else {
    switch $::env(LEVEL) {
      pf_slice { check_slice $block $settings ; check_spares $block $settings }
      oxlip_pf { check_top $block $settings ; check_spares $block $settings }
      default { error "unknown level $::env(LEVEL)" }
    }
  }
} error] } {
  report FAIL unreadable $error
  puts [join [lrange [split $::errorInfo "\n"] 0 6] "\n"]
}
puts "[expr { $failures ? "FAILED" : "PASSED" }]: $failures failures"
exit [expr { $failures ? 1 : 0 }]
