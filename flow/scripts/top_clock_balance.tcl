# CLOCK TRUNK BALANCE
# Delay buffers in front of a tap buffer or a clock gate move a group of registers later, and taking one out
# moves it earlier. The taps and the gates are brought to within TOP_CLOCK_TAP_WINDOW ps of the mean of the
# gated registers at the slow corner. On extracted wires the aim may move later instead, so that the slices'
# registers fall in the middle of TOP_SLICE_CLOCK_RANGE, in ps after the mean of the top's registers. The
# slices are moved by the aim alone: a delay buffer in front of a slice pin moved it by 30 to 50 ps, and a
# smaller or larger column buffer by less than 2 ps or the wrong way, against a range of 30 ps. The caller
# gives the command that places, routes and estimates or extracts after each round. On a routed database
# the touched nets lose their wires.
if { [info commands ::clock_arrival::sinks] == "" } {
  source /opt/signoff/sdc.tcl
}

proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The group of each register: the tap buffer or clock gate that its clock comes through.
proc clock_groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  set net_group [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
      continue
    }
    set net [$clock_pin getNet]
    set seen {}
    set group ""
    while { $group == "" } {
      if { [dict exists $net_group [$net getName]] } {
        set group [dict get $net_group [$net getName]]
        break
      }
      lappend seen [$net getName]
      set driver [clock_driver $net]
      if { $driver == "NULL" } {
        set group none
      } elseif { [string match ICG* [[$driver getMaster] getName]] || [string match clk_tap_* [$driver getName]] } {
        set group [$driver getName]
      } else {
        set net [[$driver findITerm A] getNet]
        if { $net == "NULL" } {
          set group none
        }
      }
    }
    foreach name $seen {
      dict set net_group $name $group
    }
    if { $group != "none" } {
      dict lappend groups $group [string map { "\\" "" } [$inst getName]]
    }
  }
  return $groups
}

# Mean latency at the slow corner of each group, of the gated registers and of all the top's registers.
proc clock_group_means { groups } {
  set times [dict create]
  dict for { pin time } [dict get [::clock_arrival::sinks core_clk] slow] {
    dict set times [get_full_name [$pin instance]] $time
  }
  set means [dict create]
  set gated {}
  dict for { group members } $groups {
    set values {}
    foreach name $members {
      if { [dict exists $times $name] } {
        lappend values [dict get $times $name]
      }
    }
    if { [llength $values] > 0 } {
      dict set means $group [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
      if { ![string match clk_tap_* $group] } {
        lappend gated {*}$values
      }
    }
  }
  set all [dict values $times]
  dict set means gated [expr { [tcl::mathop::+ {*}$gated] / max(1, [llength $gated]) }]
  dict set means top [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
  return $means
}

# One delay buffer in front of a pin, the one that drives it swapped for a faster cell, or taken out. The
# cells run from the slowest to the fastest.
set ::clock_delay_cells { BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R }
proc clock_delay_add { iterm name } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set y [$box yMin]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    set y [expr { $y - [$block getDbUnitsPerMicron] }]
  }
  set count 0
  while { [$block findInst ${name}_$count] != "NULL" } {
    incr count
  }
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::clock_delay_cells 0]] ${name}_$count]
  $delay setLocation [$box xMin] $y
  $delay setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_${count}_y]
  $output setSigType CLOCK
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set kept [$net isDoNotTouch]
  set kept_load [[$iterm getInst] isDoNotTouch]
  $net setDoNotTouch 0
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $output
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $output
  $net setDoNotTouch $kept
  $output setDoNotTouch $kept
  [$iterm getInst] setDoNotTouch $kept_load
  $delay setDoNotTouch 1
}
# The place in ::clock_delay_cells of the delay that drives a pin, or -1 where none does.
proc clock_delay_level { iterm name } {
  set driver [clock_driver [$iterm getNet]]
  if { $driver == "NULL" || ![string match ${name}_* [$driver getName]] } {
    return -1
  }
  return [lsearch $::clock_delay_cells [[$driver getMaster] getName]]
}
proc clock_delay_swap { iterm level } {
  set driver [clock_driver [$iterm getNet]]
  $driver setDoNotTouch 0
  $driver swapMaster [[ord::get_db] findMaster [lindex $::clock_delay_cells $level]]
  $driver setDoNotTouch 1
}
proc clock_delay_remove { iterm name } {
  set block [ord::get_db_block]
  set driver [clock_driver [$iterm getNet]]
  if { $driver == "NULL" || ![string match ${name}_* [$driver getName]] } {
    return 0
  }
  set output [$iterm getNet]
  set input [[$driver findITerm A] getNet]
  $driver setDoNotTouch 0
  if { [$input getWire] != "NULL" } {
    odb::dbWire_destroy [$input getWire]
  }
  set kept [$input isDoNotTouch]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  foreach load [$output getITerms] {
    if { [$load getInst] != $driver } {
      set kept_load [[$load getInst] isDoNotTouch]
      [$load getInst] setDoNotTouch 0
      $load disconnect
      $load connect $input
      [$load getInst] setDoNotTouch $kept_load
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $output
  $input setDoNotTouch $kept
  return 1
}

# Each round moves every group that is outside its window by one delay, and takes back a step that left a
# group further from its aim. The aim of the taps and gates is the gated registers' mean before the first
# round, since delays in front of early gates would otherwise move it later round by round. With slice_bound
# set, on extracted wires, the aim is later where that puts the middle of the earliest and the latest slice
# at the middle of the slices' range, and a second pass moves the aim by as much as the top's mean missed
# it, since gates that come late can't be brought back. The tree's estimate puts the slices' pins 20 to 50
# ps later than the routed trunk does, so the earlier stages leave the slices out.
proc clock_balance { estimate { slice_bound 0 } } {
  set block [ord::get_db_block]
  set window $::env(TOP_CLOCK_TAP_WINDOW)
  lassign $::env(TOP_SLICE_CLOCK_RANGE) slice_earliest slice_latest
  set slice_insertion [dict get $::env(TOP_SLICE_INSERTION) slow]
  set groups [clock_groups]

  # Targets: the taps' and gates' input pins
  set targets [dict create]
  dict for { group members } $groups {
    set inst [$block findInst $group]
    set pin [expr { [string match clk_tap_* $group] ? "A" : "CLK" }]
    dict set targets $group [list [$inst findITerm $pin] clk_delay_$group]
  }
  set aim ""
  foreach pass { 1 2 } {
    if { $pass == 2 } {
      if { !$slice_bound } {
        break
      }
      set landed [dict get [clock_group_means $groups] top]
      if { abs($landed - $wanted) <= 1.0 } {
        break
      }
      set aim [expr { $aim + $wanted - $landed }]
      utl::info FLW 1617 [format "The top's mean landed at %.1f ps against %.1f ps, so the aim moves to %.1f ps" \
        $landed $wanted $aim]
    }
    set frozen [dict create]
    set last_offsets [dict create]
    set last_moves [dict create]
    for { set round 1 } { $round <= 8 } { incr round } {
      set means [clock_group_means $groups]
      if { $aim == "" } {
        set aim [dict get $means gated]
        if { $slice_bound } {
          set slice_times {}
          foreach inst [$block getInsts] {
            if { [[$inst getMaster] isBlock] } {
              lappend slice_times [expr { [clock_pin_arrival [$inst getName]/core_clk] + $slice_insertion }]
            }
          }
          set slice_middle [expr { ([tcl::mathfunc::min {*}$slice_times] + [tcl::mathfunc::max {*}$slice_times]) / 2 }]
          set wanted [expr { $slice_middle - ($slice_earliest + $slice_latest) / 2.0 }]
          set aim [expr { max($aim, $wanted) }]
          set wanted $aim
        }
      }
      set top_mean [dict get $means top]
      set offsets [dict create]
      dict for { name target } $targets {
        if { [dict exists $groups $name] && [dict exists $means $name] } {
          dict set offsets $name [expr { [dict get $means $name] - $aim }]
        }
      }

      # A delay that overshot is swapped for a faster cell. Any other step that left its group further from
      # the aim is taken back, and the group frozen.
      set moves [dict create]
      dict for { name move } $last_moves {
        set before [dict get $last_offsets $name]
        set after [dict get $offsets $name]
        if { abs($after) <= abs($before) } {
          continue
        }
        lassign [dict get $targets $name] iterm prefix
        lassign $move kind level
        if { $kind in { add swap } && $after > 0 && $level + 1 < [llength $::clock_delay_cells] } {
          clock_delay_swap $iterm [expr { $level + 1 }]
          dict set moves $name [list swap [expr { $level + 1 }]]
          continue
        }
        switch $kind {
          add { clock_delay_remove $iterm $prefix }
          remove { clock_delay_add $iterm $prefix }
          swap { clock_delay_swap $iterm [expr { $level - 1 }] }
        }
        utl::info FLW 1615 [format "Round %d: %s %s taken back at %+.1f ps, %+.1f ps before" $round $name $move \
          $after $before]
        dict set frozen $name 1
        dict set offsets $name $before
      }

      # An early group gets a delay. A late one has its nearest delay swapped for a faster cell, or taken out
      # once it is the fastest.
      dict for { name offset } $offsets {
        if { [dict exists $frozen $name] || [dict exists $moves $name] } {
          continue
        }
        set limit $window
        lassign [dict get $targets $name] iterm prefix
        if { $offset < -$limit } {
          clock_delay_add $iterm $prefix
          dict set moves $name [list add 0]
        } elseif { $offset > $limit } {
          set level [clock_delay_level $iterm $prefix]
          if { $level >= 0 && $level + 1 < [llength $::clock_delay_cells] } {
            clock_delay_swap $iterm [expr { $level + 1 }]
            dict set moves $name [list swap [expr { $level + 1 }]]
          } elseif { $level >= 0 && [clock_delay_remove $iterm $prefix] } {
            dict set moves $name [list remove 0]
          }
        }
      }
      dict for { name move } $moves {
        if { ![string match u_cand_steer* $name] } {
          utl::info FLW 1614 [format "Round %d: %s %s at %+.1f ps" $round $name $move [dict get $offsets $name]]
        }
      }
      utl::info FLW 1611 [format "Balance round %d: aim %.1f ps, gated mean %.1f ps, top mean %.1f ps, %d moves" \
        $round $aim [dict get $means gated] $top_mean [dict size $moves]]
      if { [dict size $moves] == 0 && [dict size $last_moves] == 0 } {
        break
      }
      set last_offsets $offsets
      set last_moves $moves
      eval $estimate
    }
  }
  dict for { name offset } $offsets {
    utl::info FLW 1612 [format "%-52s %+6.1f ps from its aim" $name $offset]
  }
  set top_mean [dict get [clock_group_means $groups] top]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set offset [expr { [clock_pin_arrival [$inst getName]/core_clk] + $slice_insertion - $top_mean }]
      utl::info FLW 1616 [format "%s: registers %+.1f ps after the top's mean" [$inst getName] $offset]
    }
  }
}

proc clock_pin_arrival { pin_name } {
  sta::with_output_to_variable text { report_arrival -scene slow -digits 6 [get_pins $pin_name] }
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    utl::error FLW 1613 "No arrival of core_clk at $pin_name at the slow corner"
  }
  return [expr { ($early + $late) / 2 }]
}
