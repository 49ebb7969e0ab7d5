# SPARE FLOPS
# The tree builder has clocked them. From here on no repair may resize or remove them.
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^spare_[0-9]+_} [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

set block [ord::get_db_block]

# Follows a clock net back to its port. Returns the port's name, or "" where a clock gate or anything other
# than a buffer lies on the way.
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

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM joins the leaf net of its clock whose buffer is nearest to the SRAM's clock pin, among the leaves
# that reach registers without a clock gate, so that it is clocked with the registers around it.
set leaves {}
foreach net [$block getNets] {
  set registers 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      incr registers
    }
  }
  if { !$registers || [llength [$net getBTerms]] } {
    continue
  }
  set port [ungated_clock_port $net]
  if { $port != "" } {
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
        dict lappend leaves $port [list $net [[$iterm getInst] getLocation]]
      }
    }
  }
}
foreach pin $::sram_clock_pins {
  lassign $pin name port
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best "NULL"
  set best_distance 0
  foreach leaf [dict get $leaves $port] {
    lassign $leaf net location
    lassign $location x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 1211 "No leaf of the $port tree for SRAM $name"
  }
  $iterm connect $best
  utl::info FLW 1212 [format "SRAM %s clocked from %s, its buffer %.1f um away" $name [$best getName] \
    [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]

  # The SRAM's clock pin is a load that the tree builder never saw, so it gets a buffer of its own beside
  # the macro, and the leaf keeps the slew that the tree was built for.
  set microns [expr { double([$block getDbUnitsPerMicron]) }]
  set sram_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins "$name/clk"] \
    -location [list [expr { $pin_x / $microns }] [expr { $pin_y / $microns }]] \
    -buffer_name sram_clock_buffer -net_name sram_clock]
  utl::info FLW 1213 "SRAM $name clock pin buffered"
}

# CONSTRAINTS AGAINST THE BUILT TREE
# Port delays now count from the mean clock arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# FIGURES
set clock_report_stage 4_cts
source [file join [file dirname [info script]] clock_report.tcl]
