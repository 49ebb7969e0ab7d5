source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 1301 "The ECO plan names instance $name, which the database lacks"
  }
  return $inst
}

proc find_pin { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 1302 "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# Nets that the plan names must exist unless the ECO makes them (eco_ names).
proc plan_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    if { ![string match eco_* $name] } {
      utl::error FLW 1303 "The ECO plan names net $name, which the database lacks"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc touch { net } {
  if { $net != "NULL" } {
    dict set ::touched [$net getName] $net
  }
}
set ::touched {}

# PLAN
# One edit a line, fields separated by single spaces. Names keep the database's escapes, so the lines are
# split, never read as Tcl lists.
set plan {}
set stream [open $::env(ECO_PLAN)]
while { [gets $stream line] >= 0 } {
  if { $line != "" } {
    lappend plan [split $line " "]
  }
}
close $stream
utl::info FLW 1304 "ECO plan: [llength $plan] edits"

# KEEP-OUTS
set regions {}
foreach bank { 0 1 } {
  set region [$block findRegion eco_keepout_$bank]
  if { $region == "NULL" } {
    utl::error FLW 1305 "No region eco_keepout_$bank in the database"
  }
  dict set regions $bank [list $region [lindex [$region getBoundaries] 0] [$block findGroup eco_keepout_$bank]]
}

global_route -start_incremental

# FILLERS IN THE KEEP-OUTS
# Fillers and decaps are physical only; the gaps are filled again after routing.
set removed_fillers 0
dict for { bank entry } $regions {
  lassign $entry region box group
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "CORE_SPACER" } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] \
      && [$cell yMax] > [$box yMin] } {
      odb::dbInst_destroy $inst
      incr removed_fillers
    }
  }
}
utl::info FLW 1306 "Removed $removed_fillers fillers and decaps from the keep-outs"

# OLD DRIVERS AND REWIRED ENDPOINTS
foreach edit $plan {
  switch [lindex $edit 0] {
    disconnect {
      set iterm [find_pin [find_inst [lindex $edit 1]] [lindex $edit 2]]
      touch [$iterm getNet]
      $iterm disconnect
    }
    connect {
      set iterm [find_pin [find_inst [lindex $edit 1]] [lindex $edit 2]]
      touch [$iterm getNet]
      $iterm disconnect
      set net [plan_net [lindex $edit 3]]
      $iterm connect $net
      touch $net
    }
  }
}

# NEW CELLS AND REGISTERS
# Each new cell starts at the mean of the pins it joins, clamped into its bank's keep-out, and joins the
# keep-out's group so that the legalizer keeps it there. The registers are the scan twins that the flow
# uses elsewhere. Their scan pins are joined once they have a place.
set new_insts {}
set new_flops {}
foreach edit $plan {
  set kind [lindex $edit 0]
  if { $kind ni { cell flop } } {
    continue
  }
  lassign $edit - name master_name bank
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 1307 "No cell $master_name for $name"
  }
  if { [$block findInst $name] != "NULL" } {
    utl::error FLW 1308 "Instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach { pin net_name } [lrange $edit 4 end] {
    set net [plan_net $net_name]
    [find_pin $inst $pin] connect $net
    touch $net
  }
  lappend new_insts [list $inst $bank]
  if { $kind == "flop" } {
    lappend new_flops [list $inst $bank]
  }
}

proc pins_center { inst } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst != $inst && [$other_inst isPlaced] } {
        lassign [$other getAvgXY] - x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { ![llength $xs] } {
    return {}
  }
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

# A cell of neither bank goes to the keep-out nearer to what it joins.
proc nearer_bank { inst regions } {
  set center [pins_center $inst]
  if { ![llength $center] } {
    return 0
  }
  set best 0
  set best_distance ""
  dict for { bank entry } $regions {
    set box [lindex $entry 1]
    set distance [expr { abs([lindex $center 0] - [$box xCenter]) + abs([lindex $center 1] - [$box yCenter]) }]
    if { $best_distance == "" || $distance < $best_distance } {
      set best $bank
      set best_distance $distance
    }
  }
  return $best
}

set placed_insts {}
foreach item $new_insts {
  lassign $item inst bank
  if { $bank == "-" } {
    set bank [nearer_bank $inst $regions]
  }
  lassign [dict get $regions $bank] region box group
  set center [pins_center $inst]
  if { ![llength $center] } {
    set center [list [$box xCenter] [$box yCenter]]
  }
  set margin [expr { 2 * [[$inst getMaster] getWidth] }]
  set x [expr { min(max([lindex $center 0], [$box xMin] + $margin), [$box xMax] - $margin) }]
  set y [expr { min(max([lindex $center 1], [$box yMin] + $margin), [$box yMax] - $margin) }]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  $region addInst $inst
  $group addInst $inst
  lappend placed_insts [list $inst $bank]
}

# REMOVED GATES
foreach edit $plan {
  if { [lindex $edit 0] != "remove" } {
    continue
  }
  set inst [find_inst [lindex $edit 1]]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    dict unset ::touched $name
  } elseif { ![llength [$net getITerms]] && ![llength [$net getBTerms]] } {
    dict unset ::touched $name
    odb::dbNet_destroy $net
  }
}

# LEGALIZE THE NEW CELLS ONLY
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in { PLACED FIRM } } {
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
foreach item $placed_insts {
  [lindex $item 0] setPlacementStatus PLACED
  dict unset held [[lindex $item 0] getName]
}
detailed_placement
dict for { name status } $held {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# CLOCKS OF THE NEW REGISTERS
# Each bank's new registers get a leaf buffer of their own in the keep-out, a twin of the nearest leaf
# buffer of the core clock tree that reaches registers through buffers alone, fed from that buffer's input.
# Hanging them on the leaf itself would reroute a leaf net whose port registers set the port budgets.
proc ungated_clock_port { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaf_buffers {}
foreach net [$block getNets] {
  set registers 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      incr registers
    }
  }
  if { !$registers || [llength [$net getBTerms]] || [ungated_clock_port $net] != "core_clk" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      lappend leaf_buffers [$iterm getInst]
    }
  }
}
if { ![llength $leaf_buffers] } {
  utl::error FLW 1309 "No leaf of the core clock tree found"
}
dict for { bank entry } $regions {
  lassign $entry region box group
  set members {}
  foreach item $new_flops {
    if { [lindex $item 1] == $bank } {
      lappend members [lindex $item 0]
    }
  }
  if { ![llength $members] } {
    continue
  }
  set best ""
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr { abs($x - [$box xCenter]) + abs($y - [$box yCenter]) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $buffer]
    }
  }
  set leaf [lindex $best 1]
  set parent [[find_pin $leaf A] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] eco_clock_buffer_$bank]
  [find_pin $buffer A] connect $parent
  set clock_net [odb::dbNet_create $block eco_clock_$bank]
  $clock_net setSigType CLOCK
  [find_pin $buffer Y] connect $clock_net
  foreach flop $members {
    [find_pin $flop CLK] connect $clock_net
  }
  touch $parent
  touch $clock_net
  $buffer setLocation [expr { int([$box xCenter]) }] [expr { int([$box yCenter]) }]
  $buffer setPlacementStatus PLACED
  $region addInst $buffer
  $group addInst $buffer
  lappend placed_insts [list $buffer $bank]
  utl::info FLW 1310 [format "Bank %d: %d registers on %s, a twin of leaf buffer %s (%s) %.1f um away" $bank \
    [llength $members] [$buffer getName] [$leaf getName] [[$leaf getMaster] getName] \
    [expr { [lindex $best 0] / double($dbu) }]]
}

# SCAN CHAINS
# A chain runs from its scan_in port through buffers to a scan flop's SI, from each flop's QN through
# buffers to the next SI, and on to its scan_out port. Returns the next flop (or the scan_out port), the net
# at it, and the inverters passed on the way.
proc chain_step { net } {
  set front [list [list $net 0]]
  set seen {}
  while { [llength $front] } {
    set next {}
    foreach item $front {
      lassign $item current inverters
      if { [dict exists $seen [$current getName]] } {
        continue
      }
      dict set seen [$current getName] 1
      foreach bterm [$current getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          return [list port [$bterm getName] $current $inverters]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if { $pin == "SI" && [string match SDFH* $master] } {
          return [list flop $inst $current $inverters]
        }
        if { $pin == "A" && [regexp {^(BUF|INV)} $master] } {
          lappend next [list [[$inst findITerm Y] getNet] [expr { $inverters + [string match INV* $master] }]]
        }
      }
    }
    set front $next
  }
  return {}
}

# Returns the chain's flops, each with the net at its SI, and the inverters between the flops and at the end.
proc trace_chain { index } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set inside 0
  while { 1 } {
    set step [chain_step $net]
    if { ![llength $step] } {
      utl::error FLW 1311 "Scan chain $index breaks after [llength $flops] flops"
    }
    lassign $step kind item at_net inverters
    if { $kind == "port" } {
      if { $item != "scan_out\[$index\]" } {
        utl::error FLW 1312 "Scan chain $index ends at $item"
      }
      return [list $flops $inside $inverters]
    }
    incr inside $inverters
    lappend flops [list $item $at_net]
    if { [llength $flops] > 10000 } {
      utl::error FLW 1313 "Scan chain $index does not end"
    }
    set net [[$item findITerm QN] getNet]
  }
}

# Each bank's registers join the core chain with the flop nearest to the keep-out, just ahead of that flop,
# in the order of a nearest-neighbour walk. A segment of odd length ends on an inverter, so that the
# chain's links still invert an even number of times between its ports.
set inverter [$db findMaster INVx1_ASAP7_75t_R]
set chains {}
foreach index { 0 1 } {
  dict set chains $index [lindex [trace_chain $index] 0]
}
dict for { bank entry } $regions {
  set box [lindex $entry 1]
  set members {}
  foreach item $new_flops {
    if { [lindex $item 1] == $bank } {
      lappend members [lindex $item 0]
    }
  }
  if { ![llength $members] } {
    continue
  }
  set best ""
  dict for { index flops } $chains {
    foreach link $flops {
      set location [[lindex $link 0] getLocation]
      set distance [expr { abs([lindex $location 0] - [$box xCenter]) + abs([lindex $location 1] - [$box yCenter]) }]
      if { $best == "" || $distance < [lindex $best 0] } {
        set best [list $distance $index $link]
      }
    }
  }
  lassign $best - index link
  lassign $link after at_net
  set here [$after getLocation]
  foreach iterm [$at_net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      set here [[$iterm getInst] getLocation]
    }
  }
  set order {}
  while { [llength $members] } {
    set nearest 0
    set nearest_distance ""
    set position 0
    foreach member $members {
      set location [$member getLocation]
      set distance [expr { abs([lindex $location 0] - [lindex $here 0]) + abs([lindex $location 1] - [lindex $here 1]) }]
      if { $nearest_distance == "" || $distance < $nearest_distance } {
        set nearest $position
        set nearest_distance $distance
      }
      incr position
    }
    set here [[lindex $members $nearest] getLocation]
    lappend order [lindex $members $nearest]
    set members [lreplace $members $nearest $nearest]
  }
  set si [find_pin $after SI]
  $si disconnect
  set net $at_net
  foreach flop $order {
    [find_pin $flop SI] connect $net
    touch $net
    set net [[find_pin $flop QN] getNet]
  }
  if { [llength $order] % 2 } {
    set end [odb::dbInst_create $block $inverter eco_scan_inverter_$bank]
    [find_pin $end A] connect $net
    set net [odb::dbNet_create $block eco_scan_inverted_$bank]
    [find_pin $end Y] connect $net
    set location [[lindex $order end] getLocation]
    $end setLocation {*}$location
    $end setPlacementStatus PLACED
    lassign [dict get $regions $bank] region - group
    $region addInst $end
    $group addInst $end
    lappend placed_insts [list $end $bank]
  }
  $si connect $net
  touch $net
  utl::info FLW 1314 [format "Bank %d: %d registers join chain %d ahead of %s%s" $bank [llength $order] $index \
    [$after getName] [expr { [llength $order] % 2 ? ", with an inverter" : "" }]]
}

# The scan enable of each new register comes from the net that serves the nearest scan flop.
foreach item $new_flops {
  set inst [lindex $item 0]
  set location [$inst getLocation]
  set best ""
  foreach other [$block getInsts] {
    if { $other == $inst || ![string match SDFH* [[$other getMaster] getName]] } {
      continue
    }
    set se [[$other findITerm SE] getNet]
    if { $se == "NULL" || [string match eco_* [$other getName]] } {
      continue
    }
    set other_location [$other getLocation]
    set distance [expr { abs([lindex $other_location 0] - [lindex $location 0]) \
      + abs([lindex $other_location 1] - [lindex $location 1]) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $se]
    }
  }
  [find_pin $inst SE] connect [lindex $best 1]
  touch [lindex $best 1]
}

# The clock buffers and end inverters join the legalization.
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in { PLACED FIRM } } {
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
foreach item $placed_insts {
  [lindex $item 0] setPlacementStatus PLACED
  dict unset held [[lindex $item 0] getName]
}
detailed_placement
dict for { name status } $held {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# ROUTING OF THE TOUCHED NETS
set rerouted 0
dict for { name net } $::touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 1315 "Routing $rerouted touched nets again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args
if { ![design_is_routed] } {
  utl::error FLW 1317 "The ECO left nets unrouted"
}

# FILL AND SUPPLIES
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# SCAN CHAINS AS STITCHED
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach index { 0 1 2 } domain { core_clk core_clk ring_clk } {
  lassign [trace_chain $index] flops inside at_end
  puts $report [format "chain %d %s %d flops%s%s first %s last %s" $index $domain [llength $flops] \
    [expr { $at_end ? ", end inverter" : "" }] [expr { $inside ? ", $inside inverters inside" : "" }] \
    [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
  if { ($at_end + $inside + [llength $flops]) % 2 } {
    utl::error FLW 1316 "Scan chain $index inverts its data between its ports"
  }
}
close $report

orfs_write_db $::env(ECO_OUT)
