set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICE AND SITE
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "pf_slice" } {
    set slice_width [expr { [$master getWidth] / double($dbu) }]
    set slice_height [expr { [$master getHeight] / double($dbu) }]
  } elseif { ![$master isBlock] } {
    set site [$master getSite]
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# SLICE PITCH
# Slice origins step on a grid of 0.432 um across (sites and M5 tracks) and 2.16 um up (rows and M4 tracks),
# so every copy keeps its pins on the top's tracks. The pitch is rounded down, which keeps each channel
# within its limit.
set x_grid 0.432
set y_grid 2.16
set pitch_x [expr { floor(($slice_width + $::env(TOP_CHANNEL)) / $x_grid) * $x_grid }]
set pitch_y [expr { floor(($slice_height + $::env(TOP_CHANNEL)) / $y_grid) * $y_grid }]
set first_x [expr { ceil($::env(TOP_WEST_COLUMN) / $x_grid) * $x_grid }]
set first_y [expr { ceil($::env(TOP_STRIP_HEIGHT) / $y_grid) * $y_grid }]

# DIE
# The upper row ends one row height below the north edge, and the width follows from the aspect ratio.
set margin 1.08
set die_height [expr { $first_y + $pitch_y + $slice_height + $margin }]
set die_height [expr { ceil($die_height / $y_grid) * $y_grid }]
set die_width [expr { ceil($::env(TOP_ASPECT) * $die_height / $x_grid) * $x_grid }]
set array_east [expr { $first_x + 3 * $pitch_x + $slice_width }]
if { $array_east > $die_width - $margin } {
  utl::error FLW 971 [format "Four slices end at %.3f um, beyond a die of %.3f um" $array_east $die_width]
}

set sizes [open $::env(RESULTS_DIR)/floorplan.vars w]
puts $sizes [format "DIE_AREA='0 0 %.3f %.3f'" $die_width $die_height]
puts $sizes [format "CORE_AREA='%.3f %.3f %.3f %.3f'" $margin $margin [expr { $die_width - $margin }] \
  [expr { $die_height - $margin }]]
puts $sizes [format "TOP_SLICE_ORIGIN='%.3f %.3f'" $first_x $first_y]
puts $sizes [format "TOP_SLICE_PITCH='%.3f %.3f'" $pitch_x $pitch_y]
close $sizes
utl::info FLW 972 [format "Die %.3f x %.3f um, slices from (%.3f, %.3f) at a pitch of %.3f x %.3f um" \
  $die_width $die_height $first_x $first_y $pitch_x $pitch_y]
