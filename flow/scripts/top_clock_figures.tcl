# CLOCK FIGURES OF A STAGE
# Cells of the core clock's network, hold buffers, flops and clock gates by threshold voltage and the clock
# group's power, from the stage's database (FIGURES_STAGE). The routed stage is read with the flow's own
# extraction for each corner, the others on placement parasitics. Power is read at the slow corner with the
# tool's default activity, the same way for every stage and layout.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FIGURES_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
if { $stage == "6_final" } {
  foreach corner { slow fast } {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# CLOCK NETWORK
# Every cell that the core clock passes through from its port to the registers.
set buffers 0
set gates 0
set trunk 0
set delays 0
set nets [list [[$block findBTerm core_clk] getNet]]
while { [llength $nets] > 0 } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match ICG* $master] } {
        incr gates
      } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
        incr buffers
        if { [string match clk_delay_* [$inst getName]] } {
          incr delays
        } elseif { [string match clk_trunk_* [$inst getName]] || [string match clk_*tap_* [$inst getName]] } {
          incr trunk
        }
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}

# CELLS
set holds 0
set flavors [dict create]
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr holds
  }
  set master [[$inst getMaster] getName]
  if { [regexp {^(SDF|DFF|ICG)\S*_ASAP7_75t_(R|L|SL)$} $master -> kind flavor] } {
    dict incr flavors $flavor
  }
}

# POWER
sta::with_output_to_variable text { report_power -scene slow }
set clock_mw ""
foreach line [split $text "\n"] {
  if { [regexp {^\s*Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total] } {
    set clock_mw [format %.3f [expr { $total * 1000 }]]
  }
}
if { $clock_mw == "" } {
  utl::error FLW 1621 "No clock group in the power report"
}

set report [open $::env(REPORTS_DIR)/${stage}_clock_figures.rpt w]
set line [format "%s core_clk cells %d (buffers %d, of them trunk %d and delays %d, gates %d) hold buffers %d\
  flops and gates RVT %d LVT %d SLVT %d clock power slow %s mW" $stage [expr { $buffers + $gates }] $buffers \
  $trunk $delays $gates $holds [expr { [dict exists $flavors R] ? [dict get $flavors R] : 0 }] \
  [expr { [dict exists $flavors L] ? [dict get $flavors L] : 0 }] \
  [expr { [dict exists $flavors SL] ? [dict get $flavors SL] : 0 }] $clock_mw]
puts $report $line
puts $line
close $report
