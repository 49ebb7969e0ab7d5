source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc extract { stage } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(REPORTS_DIR)/eco_$stage.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# Worst slack over the path groups at one corner.
proc worst { side corner } {
  sta::with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -format slack_only -digits 1
  }
  set slacks [lsearch -all -inline -regexp [split $text "\n"] {^\S.*\s-?[0-9]+\.[0-9]$}]
  if { ![llength $slacks] } {
    utl::error FLW 1400 "No slack reported for $side at $corner"
  }
  return [tcl::mathfunc::min {*}[lmap line $slacks { lindex $line end }]]
}

define_process_corner -ext_model_index 0 X
extract patched
set before [list [worst max slow] [worst min fast]]
utl::info FLW 1401 "Patched slice: worst setup slack [lindex $before 0] ps (slow), hold [lindex $before 1] ps (fast)"

# ECO CELLS
# The keep-outs' groups hold the ECO's cells and the taps. Repair may change those cells only: every other
# instance and every net that no ECO cell drives is left as it is.
set eco_insts {}
foreach bank { 0 1 } {
  foreach inst [[$block findGroup eco_keepout_$bank] getInsts] {
    if { [[$inst getMaster] getType] == "CORE" } {
      dict set eco_insts [$inst getName] $bank
    }
  }
}
set fixed_insts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] in { CORE BLOCK } && ![dict exists $eco_insts [$inst getName]] } {
    lappend fixed_insts $inst
  }
}
set fixed_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ni { SIGNAL CLOCK } } {
    continue
  }
  set free 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" && [dict exists $eco_insts [[$iterm getInst] getName]] } {
      set free 1
    }
  }
  if { !$free } {
    lappend fixed_nets $net
  }
}
set kept_before {}
foreach object [concat $fixed_insts $fixed_nets] {
  if { [$object isDoNotTouch] } {
    lappend kept_before $object
  }
  $object setDoNotTouch 1
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# FILLERS IN THE KEEP-OUTS
set boxes {}
foreach bank { 0 1 } {
  lappend boxes [lindex [[$block findRegion eco_keepout_$bank] getBoundaries] 0]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "CORE_SPACER" } {
    continue
  }
  set cell [$inst getBBox]
  foreach box $boxes {
    if { [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] \
      && [$cell yMax] > [$box yMin] } {
      odb::dbInst_destroy $inst
      break
    }
  }
}

# TIMING REPAIR
# Setup by the sizes and thresholds of the ECO's cells only. Hold only if the patch left it under the margin,
# since the repair would otherwise pad paths that meet it already; its buffers join the keep-outs.
if { [lindex $before 0] < $::env(ECO_SETUP_MARGIN) } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence { size vt_swap swap } -verbose
}
if { [lindex $before 1] < $::env(ECO_HOLD_MARGIN) } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -verbose
}

foreach object [concat $fixed_insts $fixed_nets] {
  $object setDoNotTouch 0
}
foreach object $kept_before {
  $object setDoNotTouch 1
}

set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $cells_before $name] } {
    if { [dict get $cells_before $name] == [list $master [$inst getLocation]] } {
      continue
    }
    if { ![dict exists $eco_insts $name] && [[$inst getMaster] getType] != "CORE_SPACER" } {
      utl::error FLW 1402 "Repair changed $name, which is not an ECO cell"
    }
    incr changed
  } elseif { [[$inst getMaster] getType] == "CORE" } {
    # a repair buffer: it takes an ECO name and joins the keep-out of the cell that drives it
    set bank 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [[$iterm getMTerm] getIoType] != "INPUT" } {
        continue
      }
      foreach other [$net getITerms] {
        if { [dict exists $eco_insts [[$other getInst] getName]] } {
          set bank [dict get $eco_insts [[$other getInst] getName]]
        }
      }
    }
    set new_name eco_repair_[incr added]
    $inst rename $new_name
    dict set eco_insts $new_name $bank
    set region [$block findRegion eco_keepout_$bank]
    $region addInst $inst
    [$block findGroup eco_keepout_$bank] addInst $inst
    lassign [lindex $boxes $bank] box
    lassign [$inst getLocation] x y
    $inst setLocation [expr { min(max($x, [$box xMin]), [$box xMax]) }] [expr { min(max($y, [$box yMin]), [$box yMax]) }]
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] in { SIGNAL CLOCK } } {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
utl::info FLW 1403 "Repair changed $changed ECO cells and added $added buffers"

# LEGALIZE THE ECO CELLS ONLY
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in { PLACED FIRM } && ![dict exists $eco_insts [$inst getName]] } {
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for { name status } $held {
  [$block findInst $name] setPlacementStatus $status
}
foreach name [dict keys $eco_insts] {
  set inst [$block findInst $name]
  if { [dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] != [$inst getLocation] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] in { SIGNAL CLOCK } } {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}

# ROUTING
dict for { name net } $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1404 "Routing [dict size $touched] nets again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_repair_congestion.rpt
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_route_drc.rpt -verbose 1 {*}$route_args
if { ![design_is_routed] } {
  utl::error FLW 1405 "The repair left nets unrouted"
}

filler_placement -prefix ECO_FILLER_R_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_sdc $::env(RESULTS_DIR)/6_final.sdc

# FIGURES ON EXTRACTED PARASITICS
extract final
set after [list [worst max slow] [worst min fast]]
utl::info FLW 1406 "ECO slice: worst setup slack [lindex $after 0] ps (slow), hold [lindex $after 1] ps (fast)"
set clock_report_stage 6_final
source [file join [file dirname [info script]] clock_report.tcl]
