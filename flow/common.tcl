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
  set ::session_corners {}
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
  scale_wire_rc
}

# --------------------------------------------------------------------------
# Wire capacitance by corner
# --------------------------------------------------------------------------

# Sign-off extracts with the kit's rules and scales the capacitance of the
# whole extraction by corner, the resistance not. The estimates and the
# extraction here are scaled alike, so that repair works against the slack
# that sign-off will read.
set CAP_SCALE {slow 1.12 typ 1.00 fast 0.88}

proc cap_scale {corner} {
  global CAP_SCALE
  if {![dict exists $CAP_SCALE $corner]} {
    error "no capacitance scale for corner $corner"
  }
  return [dict get $CAP_SCALE $corner]
}

# The platform's layer and wire values, read again and set for each corner
# of the session. A session of one library corner (empty list) is slow.
proc scale_wire_rc {} {
  global platform
  set corners [expr {[info exists ::session_corners] ? $::session_corners : {}}]
  set channel [open $platform/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  set count 0
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*-capacitance\s+(\S+).*)$} $line -> command arguments capacitance]} {
      continue
    }
    if {![string is double -strict $capacitance]} {
      error "setRC.tcl: capacitance '$capacitance' is not a number"
    }
    foreach corner [expr {$corners eq {} ? {slow} : $corners}] {
      set scaled [expr {$capacitance * [cap_scale $corner]}]
      set options [regsub -- {-capacitance\s+\S+} $arguments "-capacitance $scaled"]
      if {[llength $corners] > 1} {
        lappend options -corner $corner
      }
      $command {*}$options
    }
    incr count
  }
  if {$count == 0} {
    error "no wire values with a capacitance in $platform/setRC.tcl"
  }
}

# The extraction written as NAME.spef, and one copy for each corner with
# sign-off's capacitance unit, NAME_CORNER.spef, read for that corner
proc read_scaled_spef {name corners} {
  global build_dir
  set channel [open $build_dir/$name.spef]
  set text [read $channel]
  close $channel
  foreach corner {slow typ fast} {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [cap_scale $corner] PF" scaled] != 1} {
      error "$build_dir/$name.spef: no '*C_UNIT 1 PF' line"
    }
    set channel [open $build_dir/${name}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $build_dir/${name}_$corner.spef
    } else {
      read_spef $build_dir/${name}_$corner.spef
    }
  }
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

# Repair puts a new buffer into the group of the cell it was inserted
# beside, wherever it places the buffer, and legalization then pulls it
# into that group's zone, up to 2 mm from its wire (run 050_grade_place).
# A buffer, inverter or delay cell placed outside its zone leaves the
# group. One placed inside stays, since the zones keep other cells out.
proc free_repair_buffers {} {
  set block [ord::get_db_block]
  set freed 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set boxes [$region getBoundaries]
    foreach inst [$group getInsts] {
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inside 0
      foreach zone $boxes {
        if {$x >= [$zone xMin] && $x <= [$zone xMax] && $y >= [$zone yMin] && $y <= [$zone yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        $group removeInst $inst
        incr freed
      }
    }
  }
  puts "flow: $freed repair buffers outside their zones freed"
}

# A buffer, inverter or delay cell whose output reaches no pin is removed,
# then any that this leaves without loads. Stitching takes the scan data
# pins off the nets that placement had buffered, and such a buffer was
# left on an open net that no extraction covers.
proc remove_dangling_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      set output NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output ne "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
  }
  puts "flow: $removed buffers without loads removed"
}

# Every signal pin goes exactly where the released abstract has it, so that
# a new layout drops into the release's place. A port missing from the
# file, or a file entry that is no port, stops the stage.
proc hold_release_pins {path} {
  set block [ord::get_db_block]
  set channel [open $path]
  set listed {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer x0 y0 x1 y1
    if {[$block findBTerm $name] eq "NULL"} {
      close $channel
      error "$path: $name is not a port"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    dict set listed $name 1
  }
  close $channel
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
      error "$path: port [$bterm getName] has no released position"
    }
  }
  puts "flow: [dict size $listed] pins held at their released positions from [file tail $path]"
}
