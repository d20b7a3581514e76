# ==========================================================================
# stitch.tcl : scan chains stitched in placement order
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 5_place
read_constraints

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is not a port of the design"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------------------
# Flops of each clock
# --------------------------------------------------------------------------
array set scan_twin $SCAN_MAP
set twins [lsort -unique [lmap {plain twin} $SCAN_MAP {set twin}]]

set chains {}
foreach {scan_in scan_out clock} $SCAN_CHAINS {
  lappend chains [list $scan_in $scan_out $clock]
  dict lappend chains_of $clock [expr {[llength $chains] - 1}]
}

set assigned {}
dict for {clock members} $chains_of {
  set flops {}
  foreach cell [get_cells -quiet [all_registers -clock [get_clocks $clock] -cells]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    if {[dict exists $assigned [$inst getName]]} {
      error "[$inst getName] is clocked by [dict get $assigned [$inst getName]] and by $clock"
    }
    dict set assigned [$inst getName] $clock
    lappend flops $inst
  }
  dict set flops_of $clock $flops
}

# Every scan flop must belong to exactly one chain's clock
set orphans {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $twins && ![dict exists $assigned [$inst getName]]} {
    lappend orphans [$inst getName]
  }
}
if {[llength $orphans] > 0} {
  error "scan flops on no chain's clock: [join [lrange $orphans 0 9] {, }]"
}

# --------------------------------------------------------------------------
# Stitching units
# --------------------------------------------------------------------------

# A synchronizer's first stage is followed at once by its second, so that
# the first stage's output feeds the second stage alone, on D and SCD. Its
# net is kept from repair for the same reason.
set paired {}
set sync_links {}
foreach {first second} $SCAN_SYNC_STAGES {
  set head {}
  set tail {}
  foreach inst [$block getInsts] {
    if {[string match $first [$inst getName]]} { lappend head $inst }
    if {[string match $second [$inst getName]]} { lappend tail $inst }
  }
  if {[llength $head] != 1 || [llength $tail] != 1} {
    error "synchronizer stages $first and $second match [llength $head] and [llength $tail] flops"
  }
  set head [lindex $head 0]
  set tail [lindex $tail 0]
  set link [[$head findITerm Q] getNet]
  foreach iterm [$link getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getInst] ne $tail && $pin ne "SCD"} {
      error "first stage [$head getName] feeds [[$iterm getInst] getName] besides its second stage"
    }
  }
  lappend sync_links $head $tail
  dict set paired [$head getName] [list $head $tail]
  dict set paired [$tail getName] {}
}

# Each unit is one flop, or a synchronizer pair, at the centre of its cells
dict for {clock flops} $flops_of {
  set list {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $paired $name]} {
      set members [dict get $paired $name]
      if {[llength $members] == 0} {
        continue
      }
      lassign [centre [lindex $members 0]] x0 y0
      lassign [centre [lindex $members 1]] x1 y1
      lappend list [list $members [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    } else {
      lappend list [list [list $inst] {*}[centre $inst]]
    }
  }
  dict set units_of $clock $list
}

# --------------------------------------------------------------------------
# Ordering
# --------------------------------------------------------------------------

# Nearest neighbour from the scan input, then 2-opt with both ports fixed.
# Positions are in database units and distances are Manhattan.
proc order_chain {units start end} {
  set count [llength $units]
  set x(0) [lindex $start 0]
  set y(0) [lindex $start 1]
  set index 1
  foreach unit $units {
    set x($index) [lindex $unit 1]
    set y($index) [lindex $unit 2]
    incr index
  }
  set last [expr {$count + 1}]
  set x($last) [lindex $end 0]
  set y($last) [lindex $end 1]

  set path {0}
  set left {}
  for {set i 1} {$i <= $count} {incr i} {
    lappend left $i
  }
  set here 0
  while {[llength $left] > 0} {
    set best -1
    set best_at -1
    set position 0
    foreach i $left {
      set distance [expr {abs($x($i) - $x($here)) + abs($y($i) - $y($here))}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set best_at $position
      }
      incr position
    }
    set here [lindex $left $best_at]
    lappend path $here
    set left [lreplace $left $best_at $best_at]
  }
  lappend path $last

  for {set pass 0} {$pass < 100} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      set a [lindex $path [expr {$i - 1}]]
      set b [lindex $path $i]
      set ab [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b))}]
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set c [lindex $path $j]
        set d [lindex $path [expr {$j + 1}]]
        set gain [expr {$ab + abs($x($c) - $x($d)) + abs($y($c) - $y($d))
                        - abs($x($a) - $x($c)) - abs($y($a) - $y($c))
                        - abs($x($b) - $x($d)) - abs($y($b) - $y($d))}]
        if {$gain > 0} {
          set path [concat [lrange $path 0 [expr {$i - 1}]] \
                           [lreverse [lrange $path $i $j]] \
                           [lrange $path [expr {$j + 1}] end]]
          set b [lindex $path $i]
          set ab [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b))}]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }

  set length 0
  for {set i 0} {$i <= $count} {incr i} {
    set a [lindex $path $i]
    set b [lindex $path [expr {$i + 1}]]
    incr length [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b))}]
  }
  set ordered {}
  foreach i [lrange $path 1 end-1] {
    lappend ordered [lindex $units [expr {$i - 1}]]
  }
  return [list $ordered $length]
}

# The chains of one clock take strips of equal flop count from west to
# east, in the order of their ports along the edge
set order_of {}
dict for {clock members} $chains_of {
  set units [lsort -integer -index 1 [dict get $units_of $clock]]
  set flop_count 0
  foreach unit $units {
    incr flop_count [llength [lindex $unit 0]]
  }
  set by_port {}
  foreach chain $members {
    lassign [lindex $chains $chain] scan_in scan_out
    lappend by_port [list $chain [expr {([lindex [port_centre $scan_in] 0] + [lindex [port_centre $scan_out] 0]) / 2}]]
  }
  set by_port [lsort -integer -index 1 $by_port]

  set strips [llength $members]
  set taken 0
  set position 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set chain [lindex $by_port $strip 0]
    lassign [lindex $chains $chain] scan_in scan_out
    set quota [expr {($flop_count * ($strip + 1)) / $strips - $taken}]
    set share {}
    set size 0
    while {$position < [llength $units] && ($size < $quota || $strip == $strips - 1)} {
      set unit [lindex $units $position]
      lappend share $unit
      incr size [llength [lindex $unit 0]]
      incr position
    }
    incr taken $size
    dict set order_of $chain [order_chain $share [port_centre $scan_in] [port_centre $scan_out]]
  }
}

# --------------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------------

# A net left without loads is removed with its driver, and so on upstream
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  puts "flow: removed [$driver getName] ([[$driver getMaster] getName]), which drove a scan output's constant alone"
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dead_logic $input
  }
}

set chain_file [open $build_dir/6_stitch.chains w]
set report     [open $build_dir/6_stitch.rpt w]
puts $report [format "%-6s %-12s %-12s %-10s %8s %12s" chain in out clock flops length_um]

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] scan_in scan_out clock
  lassign [dict get $order_of $chain] ordered length

  set in_port [$block findBTerm $scan_in]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $in_port connect $net
  }

  puts $chain_file "# chain $chain: $scan_in to $scan_out, clock $clock"
  set flops 0
  foreach unit $ordered {
    foreach inst [lindex $unit 0] {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_$flops"]
        [$inst findITerm Q] connect $net
      }
      puts $chain_file [$inst getName]
      incr flops
    }
  }

  # The port takes the last flop's output, and is buffered below. The
  # constant that drove it is removed with every cell that drove only that.
  set out_port [$block findBTerm $scan_out]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_dead_logic $old_net
  }
  $out_port connect $net

  puts $report [format "%-6d %-12s %-12s %-10s %8d %12.1f" $chain $scan_in $scan_out $clock $flops [microns $length]]
}
close $chain_file

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Every port that switches meets a buffer and no logic, the scan ports
# included, which is why this follows the stitching. Soft blockages that
# kept global placement out of rows meant for these buffers are lifted
# first, because the legalizer heeds them too.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER

# A level may keep its port buffers from later repairs, which can take a
# port buffer out while rebuffering the net behind it. A port that the
# place stage's repair has already buffered gets no port buffer, so every
# buffer on a port's net is kept.
if {[info exists KEEP_PORT_BUFFERS] && $KEEP_PORT_BUFFERS} {
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "flow: $kept port buffers kept dont_touch"
}

# --------------------------------------------------------------------------
# Check and legalize
# --------------------------------------------------------------------------

# Every scan flop must take its SCD from one driver that is not itself,
# the port buffer for the first flop of a chain
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $twins} {
    continue
  }
  set net [[$inst findITerm SCD] getNet]
  set source {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend source [$iterm getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend source port
      }
    }
  }
  if {[llength $source] != 1 || [lindex $source 0] eq $inst} {
    lappend faults [$inst getName]
  }
}
if {[llength $faults] > 0} {
  error "scan flops left unstitched: [join [lrange $faults 0 9] {, }]"
}

foreach {head tail} $sync_links {
  set link [[$head findITerm Q] getNet]
  foreach iterm [$link getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $tail} {
      error "first stage [$head getName] feeds [[$iterm getInst] getName] after stitching"
    }
  }
  $link setDoNotTouch 1
}

# Chains that pass the partitions run from their scan input through
# buffers to the same chain of each partition in turn, and on to their
# scan output
proc link_ends {net} {
  set ends {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $ends
}

if {[info exists PARTITION_CHAINS]} {
  foreach chain $PARTITION_CHAINS {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set expected [lmap partition $PARTITIONS {string cat $partition "/scan_in\[$chain\]"}]
    lappend expected "scan_out\[$chain\]"
    foreach stop $expected {
      set ends [expr {$net eq "NULL" ? {} : [link_ends $net]}]
      if {$ends ne [list $stop]} {
        error "partition chain $chain reaches {$ends} where $stop was expected"
      }
      lassign [split $stop /] partition
      if {$partition ne $stop} {
        set net [[[$block findInst $partition] findITerm "scan_out\[$chain\]"] getNet]
      }
    }
    puts $report [format "%-6s %-12s %-12s through %s" - "scan_in\[$chain\]" "scan_out\[$chain\]" \
      [join $PARTITIONS {, }]]
  }
}

remove_dangling_buffers
detailed_placement
check_placement -verbose -report_file_name $build_dir/6_stitch.check_placement.rpt
check_macros

set total 0
foreach {chain entry} $order_of {
  incr total [llength [join [lmap unit [lindex $entry 0] {lindex $unit 0}]]]
}
puts $report "flops stitched $total"
close $report
puts "flow: $total flops stitched into [llength $chains] chains"

save_stage 6_stitch
