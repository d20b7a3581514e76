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
  set ::session_corners $corners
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

# Options of repair_design from the settings: a capacitance margin keeps
# the limit at sign-off's maximum RC, which the flow's rules do not model
proc design_margins {} {
  global CAP_MARGIN
  return [expr {[info exists CAP_MARGIN] ? [list -cap_margin $CAP_MARGIN] : {}}]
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
# The derates are gone afterwards, so this comes last in a stage. A level
# with limits by clock is measured by report_clock_trees instead.
proc report_tree {stage corners} {
  global build_dir TREE_INSERTION_LIMIT TREE_SKEW_LIMIT TREE_LIMITS
  if {[info exists TREE_LIMITS]} {
    report_clock_trees $stage $corners
    return
  }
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

# --------------------------------------------------------------------------
# Clock trees by clock
# --------------------------------------------------------------------------

# The latest (max) or earliest (min) clock tree path of a partition's view
# at the given input slew, from its one-dimensional or scalar table. A view
# written before the partition's tree gives 0.
proc view_tree_latency {library cell slew {kind max}} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set start [string first "cell (\"$cell\")" $text]
  if {$start < 0} {
    set start [string first "cell ($cell)" $text]
  }
  set pin [expr {$start < 0 ? -1 : [string first {pin("clk")} $text $start]}]
  if {$pin < 0} {
    error "$library: no clock pin of $cell"
  }
  set arc [string first ${kind}_clock_tree_path $text $pin]
  set next [string first "pin(" $text [expr {$pin + 1}]]
  if {$arc < 0 || ($next > 0 && $arc > $next)} {
    error "$library: clock pin of $cell has no ${kind}_clock_tree_path"
  }
  if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} [string range $text $arc end] -> template body]} {
    error "$library: ${kind}_clock_tree_path of $cell has no cell_rise table"
  }
  set numbers {}
  foreach part {index_1 values} {
    set source $body
    if {$part eq "index_1" && ![regexp {index_1} $body] && $template ne "scalar"} {
      set pattern [string map [list TEMPLATE $template] {lu_table_template\s*\(\s*TEMPLATE\s*\)\s*\{([^\}]*)\}}]
      if {![regexp $pattern $text -> source]} {
        error "$library: no table template $template"
      }
    }
    if {[regexp {index_2} $source]} {
      error "$library: ${kind}_clock_tree_path of $cell is not a one-dimensional table"
    }
    set list {}
    if {[regexp [string map [list KIND $part] {KIND\s*\(\s*"([^"]*)"}] $source -> list]} {
      set list [lmap value [split $list ,] {string trim $value}]
    }
    foreach value $list {
      if {![string is double -strict $value]} {
        error "$library: ${kind}_clock_tree_path $part value '$value' is not a number"
      }
    }
    lappend numbers $list
  }
  lassign $numbers slews latencies
  if {[llength $latencies] == 1} {
    return [lindex $latencies 0]
  }
  if {[llength $slews] != [llength $latencies] || [llength $slews] < 2} {
    error "$library: ${kind}_clock_tree_path of $cell has [llength $slews] slews for [llength $latencies] values"
  }
  set index 0
  while {$index < [llength $slews] - 2 && $slew > [lindex $slews [expr {$index + 1}]]} {
    incr index
  }
  lassign [lrange $slews $index [expr {$index + 1}]] x0 x1
  lassign [lrange $latencies $index [expr {$index + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Clock arrival at a pin as {late early} in one corner, from the rising
# transition that the clock's rising edge causes there
proc tree_arrival {pin clock corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 5 $pin
  }
  if {![regexp [format {\(%s \^\) r ([-\d.]+):([-\d.]+)} $clock] $text -> early late]} {
    error "no rising $clock arrives at [get_full_name $pin] at $corner"
  }
  return [list $late $early]
}

# Insertion and skew of each clock that TREE_LIMITS names, with the
# constraints' derates, at every corner and against its limits there.
# Insertion is the latest late arrival over the register and SRAM clock
# pins. Skew is that less the earliest early arrival, less the difference
# of late and early arrival at the tree's root. A partition's registers
# are its clk pin plus the clock tree path of that corner's view, at the
# pin's slew there.
proc report_clock_trees {stage corners} {
  global build_dir TREE_LIMITS PARTITION_CELL TREE_EXCLUDE
  set block [ord::get_db_block]
  set libraries [split [string trim $::env(BLOCK_LIBS)]]
  if {[info exists PARTITION_CELL] && [llength $libraries] != 1} {
    error "expected one timing view of $PARTITION_CELL, found [llength $libraries]"
  }
  set report  [open $build_dir/$stage.tree.rpt w]
  set metrics [open $build_dir/$stage.metrics a]
  puts $report [format "%-6s %-9s %6s %9s %9s %9s %9s  %s" corner clock sinks early_ns late_ns \
    root_ns skew_ns "earliest / latest"]
  set faults {}
  foreach corner $corners {
    foreach {clock root insertion_limit skew_limit} $TREE_LIMITS {
      set pins {}
      foreach pin [get_pins [all_registers -rise_clock [get_clocks $clock] -clock_pins]] {
        set outside 0
        foreach pattern [expr {[info exists TREE_EXCLUDE] ? $TREE_EXCLUDE : {}}] {
          if {[string match $pattern [get_full_name $pin]]} {
            set outside 1
          }
        }
        if {!$outside} {
          lappend pins $pin
        }
      }
      set names [lmap pin $pins {get_full_name $pin}]
      foreach inst [block_instances] {
        set clock_pin "[$inst getName]/clk"
        if {[info exists PARTITION_CELL] && [[$inst getMaster] getName] eq $PARTITION_CELL &&
            $clock_pin ni $names && $clock in [get_full_name [get_property [get_pins $clock_pin] clocks]]} {
          lappend pins [get_pins $clock_pin]
        }
      }
      set early {}
      set late  {}
      foreach pin $pins {
        lassign [tree_arrival $pin $clock $corner] pin_late pin_early
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[info exists PARTITION_CELL] && [[$inst getMaster] getName] eq $PARTITION_CELL} {
          with_output_to_variable text {
            report_slews -scenes $corner -digits 5 $pin
          }
          if {![regexp {\^ ([\d.]+):([\d.]+)} $text -> least slew]} {
            error "no slew at [get_full_name $pin] at $corner"
          }
          set view [block_library [lindex $libraries 0] $corner]
          set pin_late  [expr {$pin_late + [view_tree_latency $view $PARTITION_CELL $slew max]}]
          set pin_early [expr {$pin_early + [view_tree_latency $view $PARTITION_CELL $slew min]}]
        }
        if {$early eq "" || $pin_early < [lindex $early 0]} { set early [list $pin_early [get_full_name $pin]] }
        if {$late eq "" || $pin_late > [lindex $late 0]} { set late [list $pin_late [get_full_name $pin]] }
      }
      if {[llength $pins] == 0} {
        error "no $clock register clock pins at $corner"
      }
      lassign [tree_arrival [get_pins $root] $clock $corner] root_late root_early
      set credit [expr {$root_late - $root_early}]
      set skew [expr {[lindex $late 0] - [lindex $early 0] - $credit}]
      puts $report [format "%-6s %-9s %6d %9.3f %9.3f %9.3f %9.3f  %s / %s" $corner $clock [llength $pins] \
        [lindex $early 0] [lindex $late 0] $credit $skew [lindex $early 1] [lindex $late 1]]
      puts $metrics [format "%-24s %9.3f" insertion_${clock}_${corner}_ns [lindex $late 0]]
      puts $metrics [format "%-24s %9.3f" skew_${clock}_${corner}_ns $skew]
      if {[lindex $late 0] > $insertion_limit || $skew > $skew_limit} {
        lappend faults [format "%s at %s: insertion %.3f ns and skew %.3f ns, limits %.3f and %.3f ns" \
          $clock $corner [lindex $late 0] $skew $insertion_limit $skew_limit]
      }
    }
  }
  close $report
  close $metrics
  if {[llength $faults] > 0} {
    error "clock trees beyond their limits: [join $faults {; }]"
  }
}
