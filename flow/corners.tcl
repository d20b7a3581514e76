# ==========================================================================
# corners.tcl : timing corners for the stages after placement
# ==========================================================================

# Liberty name endings of the cells and of the SRAMs at each corner
set CORNER_SUFFIXES {
  slow  slow_1p08V_125C  slow_1p08V_125C
  typ   typ_1p20V_25C    typ_1p20V_25C
  fast  fast_1p32V_m40C  fast_1p32V_m55C
}

proc corner_suffixes {corner} {
  global CORNER_SUFFIXES
  foreach {name cells srams} $CORNER_SUFFIXES {
    if {$name eq $corner} {
      return [list $cells $srams]
    }
  }
  error "unknown corner $corner"
}

# A block's view of another corner lies beside its slow view
proc block_library {path corner} {
  if {![regsub {_slow\.lib$} $path "_$corner.lib" found]} {
    error "block view $path is not named <cell>_slow.lib"
  }
  if {![file exists $found]} {
    error "block view $found is missing"
  }
  return $found
}

# Reads the LEFs and each corner's Liberty, then the stage's database.
# With one corner no corner is defined, as for a timing view.
proc load_stage_corners {name corners} {
  global platform sram_dir build_dir MACRO_CELLS
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach cell $MACRO_CELLS {
    read_lef $sram_dir/lef/$cell.lef
  }
  foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
    read_lef $lef
  }
  foreach corner $corners {
    lassign [corner_suffixes $corner] cells srams
    set files [list $platform/lib/sg13g2_stdcell_$cells.lib]
    foreach cell $MACRO_CELLS {
      lappend files $sram_dir/lib/${cell}_$srams.lib
    }
    foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
      lappend files [block_library $lib $corner]
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
  read_db $build_dir/$name.odb
}

# --------------------------------------------------------------------------
# Constraints read again
# --------------------------------------------------------------------------

# The clocks are deleted first, since the timer warns of a clock defined
# anew and any warning while reading fails the stage
proc read_constraints_from {sdc} {
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      delete_generated_clock $clock
    }
  }
  if {[llength [all_clocks]] > 0} {
    delete_clock [all_clocks]
  }
  set functional $::env(SDC)
  set ::env(SDC) $sdc
  read_constraints
  set ::env(SDC) $functional
}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Every macro clock pin, as the timer knows it, must hang on a net of the
# tree and not on the port. The LEFs mark these pins as signals.
proc check_macro_clocks {} {
  set block [ord::get_db_block]
  set found 0
  set faults {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [lindex [split $name /] end]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      lappend faults $name
    }
    incr found
  }
  if {$found == 0 && [llength [block_instances]] > 0} {
    error "no macro clock pin found among [llength [block_instances]] macros"
  }
  if {[llength $faults] > 0} {
    error "macro clock pins off the tree: [join $faults {, }]"
  }
  puts "flow: $found macro clock pins on the tree"
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

# Markers in a report of the rule check or of global route congestion; a
# missing report fails
proc count_markers {report} {
  if {![file exists $report]} {
    error "rule check report $report is missing"
  }
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}

# Worst setup and hold slack, total negative slack and the clock tree at
# each corner, into STAGE.timing.rpt, and the figures into STAGE.metrics
proc report_corners {stage corners} {
  global build_dir
  set metrics [open $build_dir/$stage.metrics a]
  foreach corner $corners {
    set setup    [sta::worst_slack -max -scene $corner]
    set tns      [sta::total_negative_slack -max -scene $corner]
    set hold     [sta::worst_slack -min -scene $corner]
    set hold_tns [sta::total_negative_slack -min -scene $corner]
    puts $metrics [format "%-24s %9.3f" setup_wns_${corner}_ns $setup]
    puts $metrics [format "%-24s %9.3f" setup_tns_${corner}_ns $tns]
    puts $metrics [format "%-24s %9.3f" hold_wns_${corner}_ns $hold]
    puts $metrics [format "%-24s %9.3f" hold_tns_${corner}_ns $hold_tns]

    report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack \
      -fields {slew capacitance fanout} -digits 3 > $build_dir/$stage.setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack \
      -fields {slew capacitance fanout} -digits 3 > $build_dir/$stage.hold_$corner.rpt
    report_clock_latency -scenes $corner -digits 3 > $build_dir/$stage.latency_$corner.rpt
    report_clock_skew -scenes $corner -digits 3 > $build_dir/$stage.skew_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/$stage.limits.rpt
  close $metrics
}

# Insertion and skew of the tree itself, without the derates, at every
# corner: over all register and SRAM clock pins, and over the flops alone.
# The slow corner's figures over all pins are held to the level's limits.
# The derates are gone afterwards, so this comes last in a stage.
proc report_tree {stage corners} {
  global build_dir TREE_INSERTION_LIMIT TREE_SKEW_LIMIT
  unset_timing_derate
  set pins [all_registers -rise_clock [all_clocks] -clock_pins]
  set report  [open $build_dir/$stage.tree.rpt w]
  set metrics [open $build_dir/$stage.metrics a]
  puts $report [format "%-6s %-8s %6s %9s %9s %9s  %s" corner sinks count early_ns late_ns skew_ns "earliest / latest"]
  foreach corner $corners {
    foreach kind {all flops} {
      set early {}
      set late  {}
      set count 0
      foreach pin $pins {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {$kind eq "flops" && [[$inst getMaster] isBlock]} {
          continue
        }
        with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
        if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> minimum maximum]} {
          error "no rising clock arrival at [get_full_name $pin] at $corner"
        }
        if {$early eq "" || $minimum < [lindex $early 0]} { set early [list $minimum [get_full_name $pin]] }
        if {$late eq "" || $maximum > [lindex $late 0]} { set late [list $maximum [get_full_name $pin]] }
        incr count
      }
      set skew [expr {[lindex $late 0] - [lindex $early 0]}]
      puts $report [format "%-6s %-8s %6d %9.3f %9.3f %9.3f  %s / %s" $corner $kind $count \
        [lindex $early 0] [lindex $late 0] $skew [lindex $early 1] [lindex $late 1]]
      puts $metrics [format "%-24s %9.3f" insertion_${kind}_${corner}_ns [lindex $late 0]]
      puts $metrics [format "%-24s %9.3f" skew_${kind}_${corner}_ns $skew]
      if {$corner eq "slow" && $kind eq "all"} {
        set insertion [lindex $late 0]
        set slow_skew $skew
      }
    }
  }
  close $report
  close $metrics
  if {![info exists slow_skew]} {
    error "no slow corner among $corners for the tree limits"
  }
  if {$insertion > $TREE_INSERTION_LIMIT || $slow_skew > $TREE_SKEW_LIMIT} {
    error [format "tree insertion %.3f ns and skew %.3f ns, limits %.3f and %.3f ns" \
      $insertion $slow_skew $TREE_INSERTION_LIMIT $TREE_SKEW_LIMIT]
  }
}
