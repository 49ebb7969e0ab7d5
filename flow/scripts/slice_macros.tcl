set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc instances_of { block pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# SRAMS BY BANK
# Bank 0 sorts first under every naming of the two banks.
set tags [instances_of $block fakeram7_128x64]
set maps [instances_of $block fakeram_256x128]
if { [llength $tags] != 2 || [llength $maps] != 2 } {
  utl::error FLW 911 "Expected two tag and two map SRAMs, found {$tags} and {$maps}"
}

# COLUMNS ON THE WEST AND EAST CORE EDGES
# The SRAM pins lie on the left edge of the master, so the west column is mirrored to face the middle.
# The tag SRAM sits flush with the south core edge and the map SRAM stands above it. The gap between them
# (SLICE_SRAM_GAP) gives the router room at the map SRAM's lowest pins, whose wires broke the M4 spacing to
# the tag SRAM when the two abutted.
set core_west [expr { [$core xMin] / double($dbu) }]
set core_east [expr { [$core xMax] / double($dbu) }]
set core_south [expr { [$core yMin] / double($dbu) }]
foreach bank { 0 1 } {
  set tag [$block findInst [lindex $tags $bank]]
  set map [$block findInst [lindex $maps $bank]]
  set width [expr { [[$map getMaster] getWidth] / double($dbu) }]
  set tag_height [expr { [[$tag getMaster] getHeight] / double($dbu) }]
  if { $bank == 0 } {
    set x $core_west
    set orientation MY
  } else {
    set x [expr { $core_east - $width }]
    set orientation R0
  }
  place_macro -macro_name [$tag getName] -location [list $x $core_south] -orientation $orientation
  place_macro -macro_name [$map getName] -location [list $x [expr { $core_south + $tag_height + $::env(SLICE_SRAM_GAP) }]] \
    -orientation $orientation
}
