# Writes a timing model of pf_slice from its budgets, so that the top is synthesized against the slice's
# ports as they will be: tclsh tools/slice_budget.tcl PORTS.json OUT.lib (ports from gatesyn ports).
package require json

lassign $argv ports_file lib_file
set channel [open $ports_file]
set ports [dict get [json::json2dict [read $channel]] modules pf_slice ports]
close $channel

# The slice keeps 350 ps of every period at its ports, as its constraints say.
set inside [dict create core_clk 350 ring_clk 350]

proc clock_of {name bit} {
  if {$name in {core_clk ring_clk scan_en}} { return "" }
  if {[string match ring_* $name] || ($name in {scan_in scan_out} && $bit == 2)} { return ring_clk }
  return core_clk
}

proc timing_group {direction clock time} {
  if {$direction eq "input"} {
    set tables "rise_constraint (scalar) { values (\"$time\"); }\n        fall_constraint (scalar) { values (\"$time\"); }"
    set kind setup_rising
  } else {
    set tables "cell_rise (scalar) { values (\"$time\"); }\n        cell_fall (scalar) { values (\"$time\"); }\n        rise_transition (scalar) { values (\"20\"); }\n        fall_transition (scalar) { values (\"20\"); }"
    set kind rising_edge
  }
  return "      timing () {\n        related_pin : \"$clock\";\n        timing_type : $kind;\n        $tables\n      }\n"
}

# LIBRARY
set text "library (pf_slice_budget) {\n  delay_model : table_lookup;\n  time_unit : \"1ps\";\n"
append text "  capacitive_load_unit (1, ff);\n  voltage_unit : \"1V\";\n  current_unit : \"1mA\";\n"
append text "  pulling_resistance_unit : \"1kohm\";\n  leakage_power_unit : \"1pW\";\n"
append text "  nom_process : 1;\n  nom_voltage : 0.63;\n  nom_temperature : 100;\n"
set widths {}
dict for {name port} $ports {
  set width [llength [dict get $port bits]]
  if {$width > 1 && $width ni $widths} {
    lappend widths $width
    append text "  type (bus_$width) {\n    base_type : array;\n    data_type : bit;\n    bit_width : $width;\n"
    append text "    bit_from : [expr {$width - 1}];\n    bit_to : 0;\n    downto : true;\n  }\n"
  }
}

# CELL
append text "  cell (pf_slice) {\n    area : 0;\n    interface_timing : true;\n"
dict for {name port} $ports {
  set direction [dict get $port direction]
  set width [llength [dict get $port bits]]
  set pins "    direction : $direction;\n"
  if {$direction eq "input"} { append pins "    capacitance : 1;\n" }
  if {$name in {core_clk ring_clk}} { append pins "    clock : true;\n" }
  if {$width == 1} {
    set clock [clock_of $name 0]
    if {$clock ne ""} { append pins [timing_group $direction $clock [dict get $inside $clock]] }
    append text "    pin ($name) {\n$pins    }\n"
    continue
  }
  append text "    bus ($name) {\n      bus_type : bus_$width;\n$pins"
  for {set bit 0} {$bit < $width} {incr bit} {
    set clock [clock_of $name $bit]
    if {$clock eq ""} continue
    append text "      pin (${name}\[$bit\]) {\n[timing_group $direction $clock [dict get $inside $clock]]      }\n"
  }
  append text "    }\n"
}
append text "  }\n}\n"

set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
