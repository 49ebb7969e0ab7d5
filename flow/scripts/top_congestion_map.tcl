# Draws the router's own congestion report as a heat map, one pixel a square micron: each pixel sums the
# tracks over the derated capacity of the gcells in it, from dark red to white, over the die with the
# slices in grey. OpenROAD can't read the router's database, and its own global route of the DEF took over
# ten minutes, so the map is written as a PNG by tclsh alone.
lassign $argv report def image
set scale 1.0

# DIE AND SLICES
# Read from the DEF's head and its components, up to the end of the components.
set slices {}
set file [open $def]
while { [gets $file line] >= 0 } {
  if { [regexp {UNITS DISTANCE MICRONS ([0-9]+)} $line -> dbu] } {
    continue
  }
  if { [regexp {^DIEAREA \( ([0-9]+) ([0-9]+) \) \( ([0-9]+) ([0-9]+) \)} $line -> - - die_x die_y] } {
    continue
  }
  if { [regexp {^\s+- u_slice[0-9] pf_slice .*\( ([0-9]+) ([0-9]+) \)} $line -> x y] } {
    lappend slices [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
  if { [string match "END COMPONENTS*" $line] } {
    break
  }
}
close $file
set width [expr { int(ceil($die_x / double($dbu) / $scale)) }]
set height [expr { int(ceil($die_y / double($dbu) / $scale)) }]
regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} [read [open $::env(SLICE_LEF)]] -> slice_w slice_h

# OVERFLOW PER PIXEL
set overflow [lrepeat [expr { $width * $height }] 0]
set count 0
foreach { - over x0 y0 x1 y1 } [regexp -all -inline \
  {congestion:([0-9]+)\s*\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [read [open $report]]] {
  set column [expr { min($width - 1, int(($x0 + $x1) / 2 / $scale)) }]
  set row [expr { min($height - 1, int(($y0 + $y1) / 2 / $scale)) }]
  set index [expr { ($height - 1 - $row) * $width + $column }]
  lset overflow $index [expr { [lindex $overflow $index] + $over }]
  incr count
}
set peak [tcl::mathfunc::max {*}$overflow]

# PIXELS
set rows {}
for { set row 0 } { $row < $height } { incr row } {
  set line [binary format c 0]
  set y [expr { ($height - 1 - $row + 0.5) * $scale }]
  for { set column 0 } { $column < $width } { incr column } {
    set x [expr { ($column + 0.5) * $scale }]
    set value [lindex $overflow [expr { $row * $width + $column }]]
    if { $value > 0 } {
      set level [expr { min(1.0, sqrt($value / double($peak))) }]
      set pixel [list [expr { int(120 + 135 * $level) }] [expr { int(255 * $level * $level) }] [expr { int(255 * $level ** 4) }]]
    } else {
      set pixel {0 0 0}
      foreach slice $slices {
        lassign $slice sx sy
        if { $x >= $sx && $x <= $sx + $slice_w && $y >= $sy && $y <= $sy + $slice_h } {
          set pixel {70 70 70}
        }
      }
    }
    append line [binary format c3 $pixel]
  }
  append rows $line
}

# PNG
proc chunk { type data } {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set out [open $image wb]
puts -nonewline $out [binary format H* 89504e470d0a1a0a]
puts -nonewline $out [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $out [chunk IDAT [zlib compress $rows]]
puts -nonewline $out [chunk IEND ""]
close $out
puts "congestion map $image: $count gcells over, peak $peak tracks in one pixel"
