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
# within its limit. Sizes are whole database units from here on, since rounding in microns once put the die
# a grid step wider than twice its height.
proc units { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}
proc round_up { length step } {
  return [expr { ($length + $step - 1) / $step * $step }]
}
proc round_down { length step } {
  return [expr { $length / $step * $step }]
}
set x_grid [units 0.432]
set y_grid [units 2.16]
set slice_x [units $slice_width]
set slice_y [units $slice_height]
set pitch_x [round_down [expr { $slice_x + [units $::env(TOP_CHANNEL)] }] $x_grid]
set pitch_y [round_down [expr { $slice_y + [units $::env(TOP_CHANNEL)] }] $y_grid]
set first_x [round_up [units $::env(TOP_WEST_COLUMN)] $x_grid]
set first_y [round_up [units $::env(TOP_STRIP_HEIGHT)] $y_grid]

# DIE
# The upper row ends one row height below the north edge, and the width follows from the aspect ratio.
set margin [units 1.08]
set die_height [round_up [expr { $first_y + $pitch_y + $slice_y + $margin }] $y_grid]
set die_width [round_up [expr { $::env(TOP_ASPECT) * $die_height }] $x_grid]
set array_east [expr { $first_x + 3 * $pitch_x + $slice_x }]
if { $array_east > $die_width - $margin } {
  utl::error FLW 971 [format "Four slices end at %.3f um, beyond a die of %.3f um" \
    [expr { $array_east / double($dbu) }] [expr { $die_width / double($dbu) }]]
}
if { $die_width != $::env(TOP_ASPECT) * $die_height } {
  utl::error FLW 973 "A die of $die_width x $die_height units is not $::env(TOP_ASPECT) times as wide as tall"
}

proc microns { units } {
  return [format %.3f [expr { $units / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}
set sizes [open $::env(RESULTS_DIR)/floorplan.vars w]
puts $sizes "DIE_AREA='0 0 [microns $die_width] [microns $die_height]'"
puts $sizes "CORE_AREA='[microns $margin] [microns $margin] [microns [expr { $die_width - $margin }]]\
  [microns [expr { $die_height - $margin }]]'"
puts $sizes "TOP_SLICE_ORIGIN='[microns $first_x] [microns $first_y]'"
puts $sizes "TOP_SLICE_PITCH='[microns $pitch_x] [microns $pitch_y]'"
close $sizes
utl::info FLW 972 "Die [microns $die_width] x [microns $die_height] um, slices from ([microns $first_x],\
  [microns $first_y]) at a pitch of [microns $pitch_x] x [microns $pitch_y] um"
