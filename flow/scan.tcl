# ==========================================================================
# scan.tcl : swap every register for its scan twin
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]
array set scan_twin $SCAN_MAP

set enable_port [$block findBTerm $SCAN_ENABLE_PORT]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan enable port $SCAN_ENABLE_PORT is missing or unconnected"
}
set enable_net [$enable_port getNet]

proc excluded {name} {
  global SCAN_EXCLUDE
  foreach pattern $SCAN_EXCLUDE {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

# A master cannot be swapped in place for one with more pins, so each flop
# is rebuilt under its own name and in its own placement group. SI takes
# the flop's own Q until the chains are stitched by location after placement.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [[$inst getMaster] getName]
  if {![info exists scan_twin($plain)]} {
    continue
  }
  if {[excluded $name]} {
    lappend kept $name
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($plain)] $name]
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable_net

  set q [$twin findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "scan_loop_$swapped"]
  }
  [$twin findITerm SCD] connect [$q getNet]
  incr swapped
}

# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------
set scan_cells [lsort -unique [lmap {plain twin} $SCAN_MAP {set twin}]]
set plain_registers {}
foreach cell [get_cells -quiet [all_registers -cells]] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[[[$block findInst $name] getMaster] isBlock]} {
    continue
  }
  if {[lsearch -exact $scan_cells $master] < 0 && ![excluded $name]} {
    lappend plain_registers "$name ($master)"
  }
}
if {[llength $plain_registers] > 0} {
  error "registers without a scan twin: [join $plain_registers {, }]"
}

set report [open $build_dir/2_scan.rpt w]
puts $report "scan flops      $swapped"
puts $report "kept plain      [llength $kept]"
foreach name $kept {
  puts $report "  $name"
}
close $report
puts "flow: $swapped flops swapped for scan flops, [llength $kept] kept plain"

save_stage 2_scan
