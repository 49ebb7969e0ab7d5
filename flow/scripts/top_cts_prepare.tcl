set block [ord::get_db_block]

# UNIT REGIONS
# The regions have placed the units. They go now, because the legalizer keeps every cell outside a group
# out of them, and would move the tree's buffers and later repair cells out of the strip, away from the
# registers that they serve.
set groups [$block getGroups]
foreach group $groups {
  odb::dbGroup_destroy $group
}
set regions [$block getRegions]
foreach region $regions {
  odb::dbRegion_destroy $region
}
utl::info FLW 1321 "Removed [llength $groups] groups and [llength $regions] regions ahead of the tree"

# CLOCK WIRES
# Clock nets are routed on M5, whose resistance is well under the platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# PLANNED TRUNK
if { $::env(TOP_CLOCK_TREE) == "trunk" } {
  source [file join [file dirname [info script]] top_clock_trunk.tcl]
}
