# SPARE GROUPS
# This session's copy drops the layout's regions and draws a region around each spare group instead, so that
# the groups show as grey boxes.
set block [ord::get_db_block]
if { ![info exists ::env(KEEP_REGIONS)] || !$::env(KEEP_REGIONS) } {
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
set spare_boxes [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(spare_[0-9]+)_} [$inst getName] -> group] } {
    set box [$inst getBBox]
    if { [dict exists $spare_boxes $group] } {
      lassign [dict get $spare_boxes $group] west south east north
      dict set spare_boxes $group [list [expr { min($west, [$box xMin]) }] [expr { min($south, [$box yMin]) }] \
        [expr { max($east, [$box xMax]) }] [expr { max($north, [$box yMax]) }]]
    } else {
      dict set spare_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set pad [expr { 2 * [$block getDbUnitsPerMicron] }]
dict for { group box } $spare_boxes {
  lassign $box west south east north
  set region [odb::dbRegion_create $block $group]
  odb::dbBox_create $region [expr { $west - $pad }] [expr { $south - $pad }] [expr { $east + $pad }] [expr { $north + $pad }]
}
