set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# FREE CORE AREA
set free_area [expr { double([$core dx]) * [$core dy] }]
set tags {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set free_area [expr { $free_area - double([$master getWidth]) * [$master getHeight] }]
  }
  if { [string match fakeram7_128x64 [$master getName]] } {
    lappend tags [$inst getName]
  }
}

# ECO KEEP-OUTS BESIDE THE TAG SRAMS
# Each is an exclusive region named eco_keepout_<bank>, so the placers keep every cell out of it but its own
# members, the tap cells under it. The region starts two halos away from the SRAM, which leaves room along the
# SRAM pins for their buffers.
set gap [expr { round(2 * $::env(MACRO_ROWS_HALO_X) * $dbu) }]
set share $::env(SLICE_ECO_KEEPOUT_SHARE)
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
foreach name [lsort -dictionary $tags] bank { 0 1 } {
  set tag_box [[$block findInst $name] getBBox]
  set height [$tag_box dy]
  set width [expr { round($share * $free_area / $height) }]
  if { $bank == 0 } {
    set west [expr { [$tag_box xMax] + $gap }]
  } else {
    set west [expr { [$tag_box xMin] - $gap - $width }]
  }
  set region [odb::dbRegion_create $block eco_keepout_$bank]
  $region setRegionType EXCLUSIVE
  set box [[odb::dbBox_create $region $west [$tag_box yMin] [expr { $west + $width }] [$tag_box yMax]] getBox]

  # A region without members binds no placer, so one that holds no taps gets a column of its own in every
  # other row, which the ECO's cells need anyway.
  set taps {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "CORE_WELLTAP" && [$box contains [[$inst getBBox] getBox]] } {
      lappend taps $inst
    }
  }
  if { ![llength $taps] } {
    set row_index 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax] && [$row_box xMin] <= [$box xCenter] \
        && [$row_box xMax] >= [$box xCenter] && [incr row_index] % 2 } {
        set site_width [[$row getSite] getWidth]
        set x [expr { [$row_box xMin] + ([$box xCenter] - [$row_box xMin]) / $site_width * $site_width }]
        set tap [odb::dbInst_create $block $tap_master eco_keepout_${bank}_tap_[$row getName]]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$row_box yMin]
        $tap setPlacementStatus FIRM
        lappend taps $tap
      }
    }
  }
  set group [odb::dbGroup_create $region eco_keepout_$bank]
  foreach tap $taps {
    $region addInst $tap
    $group addInst $tap
  }
  utl::info FLW 921 [format "eco_keepout_%d: %.2f x %.2f um beside %s, %d taps" $bank \
    [expr { $width / double($dbu) }] [expr { $height / double($dbu) }] $name [llength $taps]]
}
