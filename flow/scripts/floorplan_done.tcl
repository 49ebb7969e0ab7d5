set block [ord::get_db_block]

# SUPPLY PINS
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } && [$iterm getNet] == "NULL" } {
      utl::warn FLW 941 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open_pins
    }
  }
}
if { $open_pins } {
  utl::error FLW 942 "$open_pins supply pins are not connected"
}
foreach net { VDD VSS } {
  check_power_grid -net $net
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
