set block [ord::get_db_block]

# SLICES
# Slices 0 to 3 form the lower row and 4 to 7 the upper row, west to east, with their pins facing south.
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "pf_slice" } {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if { [llength $slices] != 8 } {
  utl::error FLW 981 "Expected eight slices, found {$slices}"
}
lassign $::env(TOP_SLICE_ORIGIN) origin_x origin_y
lassign $::env(TOP_SLICE_PITCH) pitch_x pitch_y
foreach name $slices {
  regexp {([0-9]+)$} $name -> index
  set x [expr { $origin_x + ($index % 4) * $pitch_x }]
  set y [expr { $origin_y + ($index / 4) * $pitch_y }]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}
