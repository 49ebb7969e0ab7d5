# Writes a copy of a netlist in which one scan flop's scan input is tied back to its own output, which cuts
# the chain that runs through it. Arguments: netlist, copy, and which scan flop (counted from 1, in file order).
lassign $argv netlist copy which

set file [open $netlist]
set text [read $file]
close $file

set count 0
set start 0
while { [regexp -indices -start $start {SDFHx[0-9]_ASAP7_75t_[A-Z]+ [^;]*;} $text cell] } {
  lassign $cell first last
  set start [expr { $last + 1 }]
  if { [incr count] != $which } {
    continue
  }
  set instance [string range $text $first $last]
  if { ![regexp {\.QN\(([^()]*)\)} $instance -> output] || ![regexp {\.SI\(([^()]*)\)} $instance -> input] } {
    error "scan flop $which has no QN or SI connection: $instance"
  }
  regsub {\.SI\([^()]*\)} $instance ".SI($output)" broken
  set text [string replace $text $first $last $broken]
  puts "scan flop $which: SI taken from [string trim $input] to its own QN [string trim $output]"
  break
}
if { $count < $which } {
  error "the netlist holds $count scan flops, fewer than $which"
}

set file [open $copy w]
puts -nonewline $file $text
close $file
