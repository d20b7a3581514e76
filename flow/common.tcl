# ==========================================================================
# common.tcl : libraries, settings and stage I/O for the layout
# ==========================================================================

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set flow_dir   $::env(FLOW_DIR)
set platform   $::env(PLATFORM_DIR)
set sram_dir   $::env(SRAM_DIR)

source $flow_dir/$level/settings.tcl
set_thread_count $::env(THREADS)

proc read_libraries {} {
  global platform sram_dir MACRO_CELLS
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach cell $MACRO_CELLS {
    read_lef $sram_dir/lef/$cell.lef
  }
  foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
    read_lef $lef
  }
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach cell $MACRO_CELLS {
    read_liberty $sram_dir/lib/${cell}_slow_1p08V_125C.lib
  }
  foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
    read_liberty $lib
  }
}

proc load_stage {name} {
  global build_dir
  read_libraries
  read_db $build_dir/$name.odb
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The markers bound the SDC read in the log, and any warning between them
# fails the stage, because a constraint that matches nothing is only a
# warning to the reader.
proc read_constraints {} {
  global platform
  puts "flow: constraints begin $::env(SDC)"
  read_sdc $::env(SDC)
  puts "flow: constraints end"
  source $platform/setRC.tcl
}

# An endpoint that check_setup calls unconstrained but that has a finite
# slack is bounded by a set_max_delay from an asynchronous port, so it counts
# as timed. UNTIMED_ENDPOINTS names the endpoints known to be untimed, each
# with its reason in the settings. A listed endpoint that turns out timed
# fails too, so that the list stays true.
proc check_constraints {report} {
  global UNTIMED_ENDPOINTS
  set listed [expr {[info exists UNTIMED_ENDPOINTS] ? $UNTIMED_ENDPOINTS : {}}]

  check_setup -verbose -unconstrained_endpoints > $report.endpoints
  set untimed {}
  set channel [open $report.endpoints]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
      set object [get_ports -quiet $name]
    }
    if {[llength $object] != 1} {
      error "cannot find unconstrained endpoint $name"
    }
    if {[get_property $object slack_max] eq "INF"} {
      lappend untimed $name
    }
  }
  close $channel

  check_setup -verbose -no_clock -loops -generated_clocks > $report.clocks

  set faults {}
  foreach name $untimed {
    if {$name ni $listed} {
      lappend faults "untimed endpoint $name"
    }
  }
  foreach name $listed {
    if {$name ni $untimed} {
      lappend faults "listed untimed endpoint $name is timed or gone"
    }
  }
  if {[file size $report.clocks] > 0} {
    lappend faults "clock faults, see $report.clocks"
  }

  set channel [open $report w]
  puts $channel "untimed endpoints [llength $untimed], listed [llength $listed]"
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel
  if {[llength $faults] > 0} {
    error "constraints leave endpoints or registers untimed: [join [lrange $faults 0 9] {; }]"
  }
}

# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------

proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# --------------------------------------------------------------------------
# Macro legality
# --------------------------------------------------------------------------
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set macros [block_instances]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macro placement: [join $faults {; }]"
  }
  puts "flow: [llength $macros] macros placed legally"
}
