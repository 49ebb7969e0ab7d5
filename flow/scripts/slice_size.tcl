set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# CELL AND SRAM AREA AFTER THE SCAN SWAP
set cell_area 0.0
set column_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> drive flavor] \
    && ![string match *stage1_q* [$inst getName]] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { [string match fakeram* $name] } {
    set column_height [expr { $column_height + [$master getHeight] / double($dbu) / 2 }]
  } else {
    set site [$master getSite]
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# CORE
# One SRAM column (tag and map) sets the height; the width gives the starting utilization.
set utilization $::env(SLICE_UTILIZATION)
set column_height [expr { $column_height + $::env(SLICE_SRAM_GAP) }]
set rows [expr { int(ceil($column_height / $row_height)) }]
set core_height [expr { $rows * $row_height }]
set sites [expr { int(ceil($cell_area / $utilization / $core_height / $site_width)) }]
set core_width [expr { $sites * $site_width }]

# DIE
# The south margin of 2.16 um puts the core edge on both the row and the M4 track grid, so the tag SRAMs sit
# flush with it. The other margins are 1.08 um.
set core_west 1.08
set core_south 2.16
set die_east [expr { $core_west + $core_width + 1.08 }]
set die_north [expr { $core_south + $core_height + 1.08 }]
set sizes [open $::env(RESULTS_DIR)/floorplan.vars w]
puts $sizes [format "DIE_AREA='0 0 %.3f %.3f'" $die_east $die_north]
puts $sizes [format "CORE_AREA='%.3f %.3f %.3f %.3f'" $core_west $core_south [expr { $core_west + $core_width }] \
  [expr { $core_south + $core_height }]]
close $sizes
utl::info FLW 961 [format "Core %.3f x %.3f um (%d sites, %d rows) for %.0f um2 of cells and SRAMs at %.0f%%" \
  $core_width $core_height $sites $rows $cell_area [expr { 100 * $utilization }]]
