foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# PLACED VIEW
# The supply wires and pins are taken out of this session's copy so that cells, macros, pins and regions show.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  }
}
set ::env(KEEP_REGIONS) $::env(SHOW_REGIONS)
source [file join [file dirname [info script]] picture_spares.tcl]
save_image -resolution 0.1 -display_option {Misc/Regions true} $::env(IMAGE)

# CONGESTION VIEW
# RUDY, the placer's estimate of routing demand from the nets' bounding boxes.
save_image -width 1600 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(CONGESTION_IMAGE)
