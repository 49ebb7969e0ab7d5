foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Taps, fill and decap have no Liberty view, so they stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]
         || [string match {DECAP*} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
