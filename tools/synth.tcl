# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
#
# gatesyn tools/synth.tcl LEVEL OUT_DIR SDC FILE...
# seq_top is built with seq_plane as a black box.

lassign $argv level out_dir sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros  {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Cells kept out of mapping
# ----------------------------------------------------------------------------
# Delay gates are for hold repair after the tree, scan flops and lockup
# latches come with scan insertion, and clock gates stand only where the RTL
# instantiates sg13g2_slgcp_1. sg13g2_dfrbp_2 is barred by the kit's flow
# platform.
set_dont_use {
  sg13g2_dlygate4sd*
  sg13g2_sdf*
  sg13g2_dlh* sg13g2_dll*
  sg13g2_lgcp_1
  sg13g2_dfrbp_2
  sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$level eq "seq_top"} {
  read_rtl -top $level -blackbox seq_plane {*}$sources
} else {
  read_rtl -top $level {*}$sources
}

# Registers keep their names and polarity so that sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_netlist $out_dir/synth.v

# ----------------------------------------------------------------------------
# Cell count by kind
# ----------------------------------------------------------------------------
set counts [dict create flops 0 buffers 0 ties 0 logic 0 macros 0 blocks 0 other 0]
set input [open $out_dir/cells.rpt]
foreach line [split [read $input] \n] {
  if {![regexp {^\s*(\d+)\s+[0-9.]+\s+(\S+)$} $line -> number cell]} continue
  if {$cell eq "cells"} continue
  switch -glob -- $cell {
    sg13g2_df* - sg13g2_sdf* - sg13g2_dl* { set kind flops }
    sg13g2_buf_* - sg13g2_dlygate*        { set kind buffers }
    sg13g2_tie*                           { set kind ties }
    sg13g2_*                              { set kind logic }
    RM_IHPSG13_*                          { set kind macros }
    seq_plane                             { set kind blocks }
    default                               { set kind other }
  }
  dict incr counts $kind $number
}
close $input

set output [open $out_dir/counts.rpt w]
puts $output "level   $level"
dict for {kind number} $counts {
  puts $output [format "%-8s%d" $kind $number]
}
set total 0
dict for {kind number} $counts { incr total $number }
puts $output [format "%-8s%d" total $total]
close $output
