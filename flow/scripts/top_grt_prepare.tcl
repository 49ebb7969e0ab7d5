source $::env(TOP_ROUTE_PARTS_TCL)
if { [info exists ::env(TOP_TRUNK_DONT_USE)] } {
  set_dont_use $::env(TOP_TRUNK_DONT_USE)
}
