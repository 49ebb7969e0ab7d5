# ARGUMENTS
set blackboxes {}
set models {}
set held {}
set threads 1
while {[llength $argv] && [lindex $argv 0] ne "--"} {
  set argv [lassign $argv option value]
  switch -- $option {
    -top { set top $value }
    -sdc { set sdc $value }
    -out { set out $value }
    -lib_dir { set lib_dir $value }
    -threads { set threads $value }
    -blackbox { lappend blackboxes $value }
    -model { lappend models $value }
    -held { lappend held $value }
    default { error "synth.tcl: unknown option $option" }
  }
}
set sources [lrange $argv 1 end]
file mkdir $out
set_thread_count $threads

# LIBRARIES
# Slow corner only. The first file sets ps and fF. Flops and clock gates come from RVT alone, and the SRAM
# views, which are in ns and pF, and the timing models of black boxes come last.
set libs [glob $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_*.lib*]
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      if {$file ni $libs} { lappend libs $file }
    }
  }
}
lappend libs [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
lappend libs $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x128.lib
read_liberty [concat $libs $models]

# The layout swaps every flop for its scan twin (DFFHQN to SDFH), so only flops that have one are used.
# Latches, falling-edge and asynchronous flops, and clock gates other than the wrapper's are barred too.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFLQ* DFFASRHQNx1* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# DESIGN
set rtl_options {}
foreach module $blackboxes { lappend rtl_options -blackbox $module }
read_rtl -top $top {*}$rtl_options $sources

# Modules are kept only to name the cells by unit; logic is still optimised across them.
set_keep_hierarchy -all -across

# Registers keep their names and polarity, and none is merged, so the netlist pairs with the RTL register
# by register and the scan chains can be planned from the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, which only a built tree gives. Ideal
# clocks here keep the ports from paying for the tree that synthesis would otherwise estimate.
set_clock_latency 0 [all_clocks]

# UNITS
# Instances down to two levels, for the cell count by unit.
set units {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == true"] {
  set path [string map {/ .} [get_full_name $cell]]
  if {[llength [split [get_full_name $cell] /]] <= 2} {
    dict set units $path [get_property $cell ref_name]
  }
}

# SYNTHESIS
synthesize -stages $out/hints
write_hints $out/hints

# UNCONSTRAINED ENDPOINTS
# Each is told as a warning (TCL-003), which the make rule turns into a failure. A register or macro input and
# an output must be timed where a live signal reaches them, and so must every input that reaches one. Ports
# held by case analysis and black boxes without a timing model are not live.
proc live_starts {pins} {
  set live {}
  foreach start $pins {
    if {[get_property $start is_port]} {
      if {[get_full_name $start] ni $::held} { lappend live $start }
    } elseif {[llength [get_lib_cells -quiet [get_property [$start instance] ref_name]]]} {
      lappend live $start
    }
  }
  return $live
}

set untimed 1e29
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
  if {[get_property $pin slack_max] > $untimed && [llength [live_starts [get_fanin -to $pin -startpoints_only]]]} {
    flow_warning "unconstrained endpoint [get_full_name $pin]"
  }
}
foreach port [all_outputs] {
  if {[get_property $port slack_max] > $untimed && [llength [live_starts [get_fanin -to $port -startpoints_only]]]} {
    flow_warning "unconstrained endpoint [get_full_name $port]"
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] in $held || [get_property $port is_clock]} continue
  if {[get_property $port slack_max] < $untimed} continue
  foreach end [get_fanout -from $port -endpoints_only] {
    if {[dict exists $data_pins [get_full_name $end]] || [get_property $end is_port]} {
      flow_warning "unconstrained start [get_full_name $port]"
      break
    }
  }
}

# REPORTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
report_check_types > $out/electrical.txt
write_register_record -flat $out/$top.registers.tsv

# NETLIST
write_netlist -flat -paths $out/$top.v

# CELLS BY UNIT
# Each cell counts in every unit whose path begins its name, and in the level itself. Macros and black boxes
# are counted apart from standard cells.
set figures {cells registers gates slvt macros}
dict set units $top $top
dict for {path module} $units {
  foreach figure $figures { set count($path,$figure) 0 }
}
set netlist [open $out/$top.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> type name]} continue
  set owners [list $top]
  dict for {path module} $units {
    if {[string first "$path." $name] == 0} { lappend owners $path }
  }
  foreach owner $owners {
    if {![string match *_ASAP7_75t_* $type]} {
      incr count($owner,macros)
      continue
    }
    incr count($owner,cells)
    if {[string match DFF* $type] || [string match SDF* $type]} { incr count($owner,registers) }
    if {[string match ICG* $type]} { incr count($owner,gates) }
    if {[string match *_ASAP7_75t_SL $type]} { incr count($owner,slvt) }
  }
}
close $netlist

set report [open $out/$top.counts.txt w]
puts $report [format "%-40s %-16s %8s %9s %11s %7s %6s" unit module cells registers clock_gates slvt macros]
foreach path [lsort [dict keys $units]] {
  if {$path ne $top && $count($path,cells) < 20 && $count($path,macros) == 0} continue
  set row [list $path [dict get $units $path]]
  foreach figure $figures { lappend row $count($path,$figure) }
  puts $report [format "%-40s %-16s %8d %9d %11d %7d %6d" {*}$row]
}
puts $report [format "slvt_share %.3f" [expr {double($count($top,slvt)) / $count($top,cells)}]]
close $report
