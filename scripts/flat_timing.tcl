set started [clock milliseconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set contexts [concat top $slices]
set failures {}
set skipped {}

proc result {status item text} {
  global failures skipped
  puts [format "%-4s %-24s %s" $status $item $text]
  flush stdout
  if { $status eq "FAIL" } {
    lappend failures $item
  } elseif { $status eq "SKIP" } {
    lappend skipped $item
  }
}

proc finish {} {
  global failures skipped started mode corner
  set peak "unknown"
  if { ![catch { open /proc/[pid]/status } file] } {
    if { [regexp {VmHWM:\s+(\d+) kB} [read $file] -> kilobytes] } {
      set peak [format "%.2f GB" [expr { $kilobytes / 1048576.0 }]]
    }
    close $file
  }
  puts [format "session: %.0f s, peak memory %s" [expr { ([clock milliseconds] - $started) / 1000.0 }] $peak]
  if { [llength $failures] } {
    puts "flat timing $mode $corner: FAILED ([join $failures {, }])"
    exit 1
  }
  if { [llength $skipped] } {
    puts "flat timing $mode $corner: INCOMPLETE ([join $skipped {, }] not judged)"
    exit 2
  }
  puts "flat timing $mode $corner: PASSED"
  exit 0
}

# Endpoints and pins under u_sliceN/ belong to that slice, all others to the top. Top cells whose names
# merely begin with u_sliceN (the strap ties) are the top's.
proc context_of {name} {
  if { [regexp {^(u_slice[0-7])/} $name -> slice] } {
    return $slice
  }
  return top
}

# INPUT FILES
# The top's SPEF may be left out only in a development run on the unrouted top, which has none.
set development [expr { [info exists ::env(FLAT_DEV_NO_TOP_SPEF)] && $::env(FLAT_DEV_NO_TOP_SPEF) eq "1" }]
set top_spef $::env(FLAT_TOP_SPEF)
set files [concat $::env(FLAT_LIBS) [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST) \
  $::env(FLAT_SLICE_SPEF) $::env(FLAT_SDC)]]
if { $top_spef ne "" } {
  lappend files $top_spef
}
set missing {}
foreach file $files {
  if { ![file readable $file] || [file size $file] == 0 } {
    lappend missing $file
  }
}
if { $top_spef eq "" && !$development } {
  lappend missing "the top's SPEF (none given)"
}
if { [llength $missing] } {
  result FAIL input "missing or empty: [join $missing {, }]"
  finish
}
result PASS input "[llength $files] files, [llength $::env(FLAT_LIBS)] of them Liberty"
file mkdir $out

if { [catch {

  # DESIGN
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design oxlip_pf

  set found [lsort [lmap cell [get_cells -filter "ref_name == pf_slice" *] { get_full_name $cell }]]
  if { $found ne $slices } {
    result FAIL slices "instances of pf_slice: $found"
    finish
  }
  result PASS slices "[llength $found] instances of pf_slice, read from [file tail $::env(FLAT_SLICE_NETLIST)]"

  # PARASITICS
  if { $top_spef ne "" } {
    read_spef $top_spef
    result PASS parasitics "top from [file tail $top_spef], each slice from [file tail $::env(FLAT_SLICE_SPEF)]"
  } else {
    result SKIP parasitics "development run: the top's SPEF is not read, so its own nets are not judged"
  }
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }

  # ANNOTATION
  # Every driver whose net reaches a load must be annotated in full. A driver with no load (an adder's unused
  # carry, say) has no wire to annotate, so it is listed and counted but does not fail.
  report_parasitic_annotation -report_unannotated > $out/annotation.rpt
  set file [open $out/annotation.rpt]
  set section ""
  array set count {unannotated -1 partial -1}
  set loaded {}
  set dangling {}
  set partial {}
  set unread {}
  foreach line [split [read $file] "\n"] {
    if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count(unannotated)] } {
      set section unannotated
    } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count(partial)] } {
      set section partial
    } elseif { [regexp {^ (\S+)$} $line -> driver] && $section eq "unannotated" && $development
               && [context_of $driver] eq "top" } {
      lappend loaded $driver
    } elseif { [regexp {^ (\S+)$} $line -> driver] && $section eq "unannotated" } {
      set pin [get_pins -quiet $driver]
      if { $pin eq "" } {
        set pin [get_ports -quiet $driver]
      }
      set net [get_nets -quiet -of_objects $pin]
      if { $net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
        lappend loaded $driver
      } else {
        lappend dangling $driver
      }
    } elseif { [regexp {^ (\S+)$} $line -> driver] && $section eq "partial" } {
      lappend partial [list $driver]
    } elseif { [regexp {^  (\S+)$} $line -> load] && $section eq "partial" && [llength $partial] } {
      lset partial end [concat [lindex $partial end] [list $load]]
    } elseif { [string trim $line] ne "" } {
      lappend unread $line
    }
  }
  close $file

  # In a development run only what lies wholly inside the slices is judged.
  set judged_loaded {}
  set judged_partial {}
  foreach driver $loaded {
    if { !$development || [context_of $driver] ne "top" } {
      lappend judged_loaded $driver
    }
  }
  foreach entry $partial {
    set inside 1
    foreach name $entry {
      if { [context_of $name] eq "top" } {
        set inside 0
      }
    }
    if { !$development || $inside } {
      lappend judged_partial $entry
    }
  }
  set text "[llength $judged_loaded] unannotated and [llength $judged_partial] partly annotated drivers with loads,\
    [llength $dangling] without a load ([file tail $out]/annotation.rpt)"
  if { $development } {
    append text ", [expr { [llength $loaded] + [llength $partial] - [llength $judged_loaded] - [llength $judged_partial] }]\
      on the top's nets not judged"
  }
  if { [llength $unread] } {
    result FAIL annotation "unparsed report line: [lindex $unread 0]"
  } elseif { $count(unannotated) != [llength $loaded] + [llength $dangling] || $count(partial) != [llength $partial] } {
    result FAIL annotation "driver counts in the report do not match its lists ([file tail $out]/annotation.rpt)"
  } elseif { [llength $judged_loaded] || [llength $judged_partial] } {
    result FAIL annotation $text
  } else {
    result PASS annotation $text
  }

  # CONSTRAINTS
  # The port budgets in the SDC refer to the tree's mean arrival, so the tree counts as built.
  set ::clock_tree_built 1
  source $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]

  # OpenSTA passes no clock edge through an ICG cell whose SE pin is held at 1, which in shift mode would leave
  # every register behind a clock gate untimed. The gates' own SE pins are held at 0 instead, so the clock
  # passes by the cell's rising arc while every scan flop still sees scan_en. In functional mode the pins are
  # at 0 already.
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  puts "NOTE clock gates             SE held at 0 on [llength $gates] ICG cells"

  # RESET PINS
  # The SDC bounds the reset pins' paths into their synchronizers with a set_max_delay from the pins, which
  # OpenSTA times only from a clocked start. Each pin is launched here at zero delay on the clock of the
  # domain that it resets, so that the same bound is checked and the first stages count as constrained.
  set_input_delay 0 -clock core_clk [get_ports core_rst_n]
  set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

  # UNCONSTRAINED ENDPOINTS
  check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
  set file [open $out/unconstrained.rpt]
  set text [read $file]
  close $file
  set unconstrained 0
  set listed {}
  set unread {}
  foreach line [split $text "\n"] {
    if { [regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> unconstrained] } {
    } elseif { [regexp {^  (\S+)$} $line -> pin] } {
      lappend listed $pin
    } elseif { [regexp {^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin \S+/SE\.$} $line] } {
    } elseif { [string trim $line] ne "" } {
      lappend unread $line
    }
  }
  if { [llength $unread] || [llength $listed] != $unconstrained } {
    result FAIL unconstrained "unparsed check_setup report ([file tail $out]/unconstrained.rpt)"
  } elseif { $unconstrained } {
    result FAIL unconstrained "$unconstrained endpoints: [join [lrange $listed 0 4] {, }]"
  } else {
    result PASS unconstrained "every endpoint constrained"
  }

  # SLACK BY CONTEXT
  # Endpoint slack covers setup (or hold), gating checks and the SDC's bounds at register and SRAM pins and
  # at output ports. An endpoint with no constrained path is left out here and caught above.
  foreach side {max min} {
    foreach context $contexts {
      set worst($side,$context) ""
      set worst_pin($side,$context) ""
      set failing($side,$context) 0
      set endpoints($side,$context) 0
    }
  }
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set context [context_of $name]
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
        continue
      }
      incr endpoints($side,$context)
      if { $slack < 0 } {
        incr failing($side,$context)
      }
      if { $worst($side,$context) eq "" || $slack < $worst($side,$context) } {
        set worst($side,$context) $slack
        set worst_pin($side,$context) $pin
      }
    }
  }

  set paths [open $out/paths.rpt w]
  foreach side {max min} check {setup hold} {
    foreach context $contexts {
      if { $worst($side,$context) eq "" } {
        result FAIL "$check $context" "no constrained endpoint"
        continue
      }
      set text [format "worst %+8.1f ps, %5d of %5d endpoints failing" $worst($side,$context) \
        $failing($side,$context) $endpoints($side,$context)]
      if { $failing($side,$context) || $worst($side,$context) < 0 } {
        result FAIL "$check $context" $text
      } else {
        result PASS "$check $context" $text
      }
      puts $paths "# $check, worst endpoint of $context"
      sta::with_output_to_variable report [list report_checks -path_delay $side -to $worst_pin($side,$context) \
        -format full_clock_expanded -digits 1]
      puts $paths $report
    }
  }
  close $paths

  # BOUNDARY OF EACH SLICE
  # Worst slack of the paths that cross each slice's edge, in (through its input pins) and out (through its
  # output pins), by the core clock. The integration notes quote these as the budgets that each of the eight
  # contexts leaves.
  foreach slice $slices {
    set line {}
    foreach direction {input output} label {in out} {
      # The pin objects are kept, since names with bus indices would read as patterns.
      set pins {}
      foreach pin [get_pins -quiet $slice/* -filter "direction == $direction"] {
        if { ![regexp {clk$} [get_full_name $pin]] } {
          lappend pins $pin
        }
      }
      if { [llength $pins] == 0 } {
        result FAIL "boundary $slice" "no $direction pins found"
        continue
      }
      foreach side {max min} check {setup hold} {
        sta::with_output_to_variable text [list report_checks -through $pins -path_delay $side \
          -group_path_count 1 -format slack_only -digits 1]
        if { ![regexp {core_clk\s+(-?[0-9.]+)} $text -> slack] } {
          result FAIL "boundary $slice" "no core_clk slack $label $check in: [regsub -all {\s+} $text { }]"
          continue
        }
        lappend line "$label $check [format %+.1f $slack]"
      }
    }
    puts [format "NOTE %-24s %s ps" "boundary $slice" [join $line {, }]]
  }

} message] } {
  result FAIL session "stopped: [lindex [split $message \n] 0]"
}

finish
