set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_en [$block findBTerm scan_en]
if { $scan_en == "NULL" || [$scan_en getNet] == "NULL" } {
  utl::error FLW 931 "No scan_en port to drive the scan flops"
}
set scan_en_net [$scan_en getNet]

# FLOPS TO SWAP
# Synchronizer first stages stay plain flops, so that no chain passes through a metastable stage.
set plain {}
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx[0-9]_ASAP7_75t_[A-Z]+$} $master_name] } {
    if { [string match *stage1_q* [$inst getName]] } {
      incr kept
    } else {
      lappend plain $inst
    }
  } elseif { [regexp {^(DFF|DH|DL)[A-Za-z0-9]*_ASAP7} $master_name] } {
    utl::error FLW 932 "[$inst getName] is a $master_name, which has no scan twin"
  }
}

# SWAP, KEEPING NAMES AND NETS
# The masters differ in pins, so each flop is rebuilt under its own name. Until the chains are stitched,
# each scan input is looped to the flop's own output, which keeps every input driven.
foreach inst $plain {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setLocation {*}$location
  $scan_inst setOrient $orientation
  if { ![dict exists $nets QN] } {
    dict set nets QN [odb::dbNet_create $block ${name}_scan_qn]
  }
  dict set nets SE $scan_en_net
  dict set nets SI [dict get $nets QN]
  dict for { pin net } $nets {
    [$scan_inst findITerm $pin] connect $net
  }
}
utl::info FLW 933 "Swapped [llength $plain] flops for scan flops, kept $kept synchronizer first stages"
