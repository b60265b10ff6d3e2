name,figure,value
pae_part,bench_accum_end_ns,69320.2
pae_part,bench_accum_start_ns,24805.3
pae_part,bench_atan_units,1
pae_part,bench_cycles,28911
pae_part,bench_dump_cycles,4096
pae_part,bench_input_stall_cycles,0
pae_part,bench_mbist_cycles,22059
pae_part,bench_peak_end_ns,69320.2
pae_part,bench_peak_start_ns,25083.6
pae_part,cell_area_um2,535097
pae_part,core_area_um2,1.51684e+06
pae_part,die_area_um2,1.57275e+06
pae_part,excepted_endpoints,0
pae_part,exceptions,7
pae_part,hold_slack_ns,0.030404
pae_part,peak_span_ns,44227.9
pae_part,period_ns,8.695
pae_part,power_mw,81.789
pae_part,setup_slack_ns,0.08238
pae_part,synth_cells,35266
pae_part,timed_endpoints,27725
pae_part,wire_length_um,1.7106e+06
pae_top,bench_accum_end_ns,69320.2
pae_top,bench_accum_start_ns,24805.3
pae_top,bench_atan_units,1
pae_top,bench_cycles,28911
pae_top,bench_dump_cycles,4096
pae_top,bench_input_stall_cycles,0
pae_top,bench_mbist_cycles,22059
pae_top,bench_peak_end_ns,69320.2
pae_top,bench_peak_start_ns,25083.6
pae_top,cell_area_um2,634782
pae_top,core_area_um2,7.42477e+06
pae_top,die_area_um2,8.74245e+06
pae_top,die_aspect,5
pae_top,dump_lane_cycles,4096
pae_top,excepted_endpoints,1614
pae_top,exceptions,11
pae_top,hold_slack_ns,0.034109
pae_top,max_delays_ns,8.695
pae_top,peak_span_ns,44227.9
pae_top,period_ns,8.695
pae_top,power_mw,337.94
pae_top,setup_slack_ns,0.450976
pae_top,synth_cells,27068
pae_top,timed_endpoints,39950
pae_top,wire_length_um,2.90636e+06
