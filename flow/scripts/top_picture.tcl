foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# ROUTED VIEW
# The supply straps on M7 to M9 cover the whole die. This session's copy drops the supply wiring and pins, so that the
# slices, the channels and the strip's cells and signal wires show.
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
source [file join [file dirname [info script]] picture_spares.tcl]
save_image -resolution 0.5 -display_option {Misc/Regions true} $::env(IMAGE)
