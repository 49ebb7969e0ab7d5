set block [ord::get_db_block]

# SETUP REPAIR AFTER GLOBAL PLACEMENT
# The strip's long register-to-register hops carry only the slew buffers of the placement's design repair.
# Setup is repaired here, on the global placement, so that the detailed placement legalizes the new cells
# with the rest. Hold waits for the clock tree.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing_helper -setup
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# NEW CELLS INTO THE UNIT REGIONS
# The legalizer keeps cells of no group out of the unit regions, which cover most of the strip, and moved
# repair buffers up to 190 um into the channels. Each cell without a region joins the region it was placed
# in, so that it stays beside the logic it serves. A buffer placed at a pin, outside the core, counts at the
# nearest point of the core.
set core [$block getCoreArea]
set regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if { $region != "NULL" } {
    foreach box [$region getBoundaries] {
      lappend regions [list $region $group $box]
    }
  }
}
set adopted 0
foreach inst [$block getInsts] {
  if { [$inst getRegion] != "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
  foreach entry $regions {
    lassign $entry region group region_box
    if { $x >= [$region_box xMin] && $x <= [$region_box xMax] && $y >= [$region_box yMin] && $y <= [$region_box yMax] } {
      $region addInst $inst
      $group addInst $inst
      incr adopted
      break
    }
  }
}
utl::info FLW 1311 "$adopted cells placed in a unit region joined it"
