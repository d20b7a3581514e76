run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,commit
001_plane_first_place,seq_plane,place,1.205,0.000,-0.486,0,not run,178267,uncommitted flow
002_top_grid,seq_top,pdn,not run,not run,not run,not run,not run,not run,uncommitted flow
003_top_dclk_zone,seq_top,place,0.146,0.000,-0.662,not read,not run,not read,uncommitted flow
004_plane_place,seq_plane,place,0.357,0.000,-0.478,0,not run,181885,uncommitted flow on 1bbcba8
005_top_place,seq_top,place,0.197,0.000,-0.605,0,not run,150024,uncommitted flow on 1bbcba8
007_plane_tree_skew,seq_plane,route,0.486,0.000,0.070,not read,0,not read,uncommitted flow on d67d231
008_plane_port_buffers,seq_plane,sign-off timing,0.631,0.000,0.081,0,not run,209166,uncommitted flow on 64fb193
009_plane_route,seq_plane,finish,0.554,0.000,0.084,0,0,209166,uncommitted flow on 64fb193
010_backend_checks,seq_plane,checks,not run,not run,not run,not run,not run,not run,uncommitted flow on 64fb193
011_top_clock_tree,seq_top,cts,0.035,0.000,-0.643,not run,not run,not read,uncommitted flow on 64fb193
012_top_flat_timing,seq_top,cts and flat timing,0.511,0.000,0.175,not run,not run,not read,uncommitted flow on 64fb193
013_flat_timing_checks,seq_top,checks,not run,not run,not run,not run,not run,not run,uncommitted flow on 64fb193
016_plane_signoff,seq_plane,sign-off,0.631,0.000,0.081,0,0,209166,uncommitted flow on 64fb193
017_top_sense_hold,seq_top,cts without repair,not read,not read,-0.562,not run,not run,not read,flow of 340626b
018_top_route,seq_top,finish,0.728,0.000,0.074,0,0,207593,flow of 340626b
019_top_signoff_timing,seq_top,sign-off timing,0.347,0.000,0.064,not run,not run,not read,flow of 340626b
021_top_backend_checks,seq_top,checks,not run,not run,not run,not run,not run,not run,flow of 340626b
022_whole_signoff,seq_plane,sign-off,0.631,0.000,0.081,0,0,209166,724ad9c with flow of 340626b
022_whole_signoff,seq_top,sign-off,0.347,0.000,0.064,0,3072,not read,724ad9c with flow of 340626b
023_top_decks,seq_top,sign-off drc and lvs,not run,not run,not run,not run,0,not read,flow of 340626b
027_gatesim_fixes,seq_plane,gatesim,not run,not run,not run,not run,not run,not run,5488b79
027_gatesim_fixes,seq_top,gatesim and scan shift,not run,not run,not run,not run,not run,not run,5488b79
028_clean_signoff,seq_plane,sign-off from a clean checkout,0.631,0.000,0.081,0,0,209166,2bacf15
028_clean_signoff,seq_top,sign-off from a clean checkout,0.347,0.000,0.064,0,0,207593,2bacf15
029_fixed_mask_layout,seq_top,layout with the fixed-level mask,-0.166 to slack pass,not read,0.042,0 (last pass),0,217661,RTL of 3a2b606 with the flows of the record; last pass 537bbec
030_fixed_mask_signoff,seq_plane,sign-off from a clean checkout,0.631,0.000,0.081,0,0,209166,d41685f
030_fixed_mask_signoff,seq_top,sign-off from a clean checkout,0.062,0.000,0.026,0,0,217661,d41685f
031_owed_tests,seq_plane,bench with coverage and mutants,not run,not run,not run,not run,not run,not run,655e689
031_owed_tests,seq_top,bench with coverage and mutants,not run,not run,not run,not run,not run,not run,655e689
032_handoff_readback,seq_plane,hand-off read-back on the flow's SPEF,0.630,not read,0.086,not run,not run,not read,fb4d9a3 on the layouts of d41685f
032_handoff_readback,seq_top,hand-off read-back on the flow's SPEF,0.046,not read,0.020,not run,not run,not read,fb4d9a3 on the layouts of d41685f
033_noticed_items,seq_top,analyses and clock switch bench (failed),not run,not run,not run,not run,not run,not run,reports of d41685f; record in f98a512
034_reset_release,seq_top,clock switch bench and testbench,not run,not run,not run,not run,not run,not run,f98a512
035_flow_correlation,seq_plane,flow against sign-off,0.567,0.000,0.085,0,0 (router; deck not run),209681,44af9d9
035_flow_correlation,seq_top,flow against sign-off,0.472,0.000,0.083,0,0 (router; deck not run),226655,44af9d9
036_top_margin,seq_plane,sign-off slack on the layout,0.630,not read,0.083,0,0 (router; deck not run),209681,44af9d9
036_top_margin,seq_top,sign-off slack on the layout,0.441,not read,0.096,0,0 (router; deck not run),226655,44af9d9
037_release_1_0,seq_plane,release from a clean checkout (SIGNOFF PASS),0.630,0.000,0.083,0,0,209681,e72860c
037_release_1_0,seq_top,release from a clean checkout (gatesim open),0.441,0.000,0.096,0,0,226655,e72860c
038_reset_in_switch,seq_top,testbench and mutants after the release,not run,not run,not run,not run,not run,not run,9677f64 with the bench of run 038
039_partition_netlists,seq_top,gate-level runs on the partition netlists (release layouts),not run,not run,not run,not run,not run,not run,0be6787 on the layouts of e646036
040_hold_sessions,seq_top,scan shift hold in a one-corner session (two corners: 0.107),not run,not run,0.083,not run,not run,not run,e646036
041_switch_bounds,seq_top,clock switch bench and reset bounds (release layouts),not run,not run,not run,not run,not run,not run,437416d on the layouts of e646036
042_zone_check,seq_top,register file zone check (release placement),not run,not run,not run,not run,not run,not run,d9a4383 on the layouts of e646036
043_reset_assertion,seq_top,layout with the held core reset release (flow),0.591,0.000,0.078,0,0,224109,1ad7f6f
044_release_1_1,seq_plane,release from a clean checkout (SIGNOFF PASS),0.630,0.000,0.083,0,0,209681,4dbc422
044_release_1_1,seq_top,release from a clean checkout (SIGNOFF PASS),0.603,0.000,0.070,0,0,224109,4dbc422
045_timed_clkmux,seq_top,timed clock switch bench (release 1.1 layout; CLKMUX TIMED FAIL),not run,not run,not run,not run,not run,not run,98af595 on the layout of 4dbc422
046_eco1_mux,seq_top,clock switch benches on the patched mux RTL (CLKMUX PASS; release mux fails the exclusion),not run,not run,not run,not run,not run,not run,6c893b3
047_eco1_layout,seq_top,ECO 1 stage on the routed release 1.1 top (sign-off passes all but record),0.603,0.000,0.070,0,0,224501,7fcff6f
048_release_1_2,seq_plane,release from a clean checkout (SIGNOFF PASS),0.630,0.000,0.083,0,0,209681,7852b30
048_release_1_2,seq_top_eco1,release from a clean checkout (SIGNOFF PASS),0.603,0.000,0.070,0,0,224501,7852b30
049_grade_plan,seq_plane,release 1.2 layout timed at 6.25 ns,0.252,0.000,not run,0,not run,209681,on the layout of 7852b30
049_grade_plan,seq_top,release 1.2 ECO top timed at 6.25 ns,-0.301,not run,not run,0,not run,224501,on the layout of 7852b30
050_grade_place,seq_plane,place (attempt 10),0.310,0.000,-0.475,not run,not run,not run,a5dfb36
050_grade_place,seq_top,place (attempt 10),0.123,0.000,-0.426,not run,not run,not run,a5dfb36
051_grade_layout,seq_plane,finish (flow timing),0.180,0.000,0.076,0,0,not run,a5dfb36
051_grade_layout,seq_top,finish (flow timing),0.127,0.000,0.109,0,0,not run,a5dfb36
052_grade_signoff,seq_plane_160,sign-off with --record (SIGNOFF PASS),0.267,0.000,0.075,0,0,210580,a5dfb36
052_grade_signoff,seq_top_160,sign-off with --record (SIGNOFF PASS),0.117,0.000,0.105,0,0,240310,a5dfb36
053_dclk_reset,seq_top,dclk_reset spare spacing diagnosis (bench count),not run,not run,not run,not run,not run,not run,1e721ce
054_release_2_0,seq_plane_160,release from a clean checkout (SIGNOFF PASS also under --release),0.267,0.000,0.075,0,0,210580,acba68e
054_release_2_0,seq_top_160,release from a clean checkout (SIGNOFF PASS also under --release),0.117,0.000,0.105,0,0,240310,acba68e
056_power_estimate,seq_plane,power estimate at placement (9.276 mW; sign-off 9.229 mW),not run,not run,not run,not run,not run,not read,2032120
056_power_estimate,seq_top,power estimate at placement (50.43 mW; sign-off 49.74 mW),not run,not run,not run,not run,not run,not read,2032120
057_dclk_reset_trace,seq_top,dclk_reset random start trace (Verilator; no design change),not run,not run,not run,not run,not run,not run,e22f9f3
058_clock_phase,seq_top,clock phases and pulse widths of release 2.0 (clock phase PASS),not run,not run,not run,not run,not run,not run,2a0098b
059_power_layout,seq_plane,place P2 (power estimate 5.736 mW),0.311,0.000,not read,0,not run,not read,ac286fd
059_power_layout,seq_plane,finish P2 (flow's extraction),0.260,0.000,0.081,0,0,208883,ac286fd
059_power_layout,seq_top,finish T11 (flow's extraction; placed estimate 36.28 mW),0.110,0.000,0.110,0,0,238978,0c9f410
060_power_signoff,seq_plane_160,sign-off (SIGNOFF PASS; power 5.891 mW),0.316,0.000,0.077,0,0,208883,0c9f410
060_power_signoff,seq_top_160,sign-off (SIGNOFF PASS; power 36.681 mW),0.101,0.000,0.070,0,0,238978,0c9f410
061_mutant_start,seq_top,proof that top mutant 101 changes no output (k-induction PASS; no design change),not run,not run,not run,not run,not run,not run,e7cd0c6
062_release_2_1,seq_plane_160,release from a clean checkout (SIGNOFF PASS also under --release),0.316,0.000,0.077,0,0,208883,9ada497
062_release_2_1,seq_top_160,release from a clean checkout (SIGNOFF PASS also under --release),0.101,0.000,0.070,0,0,238978,9ada497
063_regport_reset,seq_top,core reset across a load window commit (FAIL in all four modes and in the trim and profile modes of dd79025; no design change),not run,not run,not run,not run,not run,not run,7e224b7
064_regport_signoff,seq_top_160,first top layout on da2f318 (flow's figures; floorplan check FAIL: four repair buffers in the band),0.140,0.000,0.107,0,0,233007,da2f318
064_regport_signoff,seq_plane_160,sign-off of release 2.1's partition layout (SIGNOFF PASS),0.316,0.000,0.077,0,0,208883,5bce570
064_regport_signoff,seq_top_160,top laid out anew with the register port change (SIGNOFF PASS),0.117,0.000,0.102,0,0,233796,5bce570
065_regport_handoff,seq_top_160,hand-off read back and compared with release 2.1's (PASS; no design change),0.117,0.000,0.102,0,0,233796,5bce570
067_urgency_bench,seq_top,urgency bench beside the locked one (RTL PASS; the copy with the wait count cleared only on a denial FAIL; no design change),not run,not run,not run,not run,not run,not run,0d26fe0
