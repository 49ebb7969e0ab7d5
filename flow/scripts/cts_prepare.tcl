set block [ord::get_db_block]

# CLOCK WIRES
# Clock nets are routed on M5, whose resistance is well under the platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a branch of their own, clocked well before the registers, and hold
# repair would then pad every SRAM input. Their clock pins leave the clock net here and join the register
# tree once it is built (flow/scripts/cts_done.tcl).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set iterm [$inst findITerm clk]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 1201 "SRAM [$inst getName] has no connected clock pin"
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 1202 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock nets for the tree"
