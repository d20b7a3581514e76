name,figure,value
seq_plane,bench_page_verify_cycles,256
seq_plane,bench_verify_latency_cycles,12
seq_plane,cell_area_um2,209681
seq_plane,core_area_um2,494293
seq_plane,die_area_um2,512270
seq_plane,excepted_endpoints,2428
seq_plane,exceptions,6
seq_plane,hold_slack_ns,0.083447
seq_plane,max_delays_ns,7
seq_plane,period_ns,7.142
seq_plane,power_mw,8.22655
seq_plane,setup_slack_ns,0.630336
seq_plane,synth_cells,7780
seq_plane,timed_endpoints,15962
seq_plane,wire_length_um,459382
seq_plane_160,bench_page_verify_cycles,256
seq_plane_160,bench_verify_latency_cycles,12
seq_plane_160,cell_area_um2,208883
seq_plane_160,core_area_um2,494293
seq_plane_160,die_area_um2,512270
seq_plane_160,excepted_endpoints,2458
seq_plane_160,exceptions,6
seq_plane_160,hold_slack_ns,0.077323
seq_plane_160,max_delays_ns,6
seq_plane_160,period_ns,6.25
seq_plane_160,power_mw,5.89074
seq_plane_160,setup_slack_ns,0.31612
seq_plane_160,synth_cells,7512
seq_plane_160,timed_endpoints,16043
seq_plane_160,wire_length_um,459873
seq_top,bench_page_verify_cycles,256
seq_top,bench_verify_latency_cycles,12
seq_top,cell_area_um2,224109
seq_top,core_area_um2,3.06655e+06
seq_top,die_area_um2,3.1242e+06
seq_top,excepted_endpoints,2552
seq_top,exceptions,23
seq_top,hold_slack_ns,0.070275
seq_top,max_delays_ns,7
seq_top,period_ns,7.142
seq_top,power_mw,44.2957
seq_top,setup_slack_ns,0.603444
seq_top,synth_cells,5949
seq_top,timed_endpoints,19653
seq_top,wire_length_um,1.79848e+06
seq_top_160,bench_page_verify_cycles,256
seq_top_160,bench_verify_latency_cycles,12
seq_top_160,cell_area_um2,233796
seq_top_160,core_area_um2,3.06655e+06
seq_top_160,die_area_um2,3.1242e+06
seq_top_160,excepted_endpoints,2593
seq_top_160,exceptions,26
seq_top_160,hold_slack_ns,0.101976
seq_top_160,max_delays_ns,7.5
seq_top_160,period_ns,6.25
seq_top_160,power_mw,36.2957
seq_top_160,setup_slack_ns,0.117157
seq_top_160,synth_cells,6320
seq_top_160,timed_endpoints,19758
seq_top_160,wire_length_um,1.84582e+06
seq_top_eco1,bench_page_verify_cycles,256
seq_top_eco1,bench_verify_latency_cycles,12
seq_top_eco1,cell_area_um2,224501
seq_top_eco1,core_area_um2,3.06655e+06
seq_top_eco1,die_area_um2,3.1242e+06
seq_top_eco1,excepted_endpoints,2567
seq_top_eco1,exceptions,26
seq_top_eco1,hold_slack_ns,0.070257
seq_top_eco1,max_delays_ns,8.5
seq_top_eco1,period_ns,7.142
seq_top_eco1,power_mw,44.3636
seq_top_eco1,setup_slack_ns,0.603444
seq_top_eco1,synth_cells,5967
seq_top_eco1,timed_endpoints,19677
seq_top_eco1,wire_length_um,1.79926e+06
