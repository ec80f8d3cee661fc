name,figure,value
ambd,bench_candidate_latency,194
ambd,bench_overlap_end_ns,161268
ambd,bench_overlap_start_ns,134559
ambd,bench_subframe_cycles,12288
ambd,cell_area_um2,616390
ambd,core_area_um2,2.81681e+06
ambd,die_area_um2,2.92326e+06
ambd,excepted_endpoints,1256
ambd,exceptions,25
ambd,hold_slack_ns,0.119895
ambd,max_delays_ns,8.7
ambd,period_ns,8.7
ambd,power_mw,59.9666
ambd,setup_slack_ns,0.630699
ambd,synth_cells,30249
ambd,timed_endpoints,43392
ambd,wire_length_um,2.28051e+06
