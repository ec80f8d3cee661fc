name,figure,value
ambd,bench_candidate_latency,194
ambd,bench_overlap_end_ns,161268
ambd,bench_overlap_start_ns,134559
ambd,bench_subframe_cycles,12288
ambd,cell_area_um2,566528
ambd,core_area_um2,2.81681e+06
ambd,die_area_um2,2.92326e+06
ambd,excepted_endpoints,1256
ambd,exceptions,25
ambd,hold_slack_ns,0.130786
ambd,max_delays_ns,8.7
ambd,period_ns,8.7
ambd,power_mw,38.6727
ambd,setup_slack_ns,0.768982
ambd,synth_cells,24773
ambd,timed_endpoints,43492
ambd,wire_length_um,2.10737e+06
ambd_125,bench_candidate_latency,194
ambd_125,bench_overlap_end_ns,148372
ambd_125,bench_overlap_start_ns,123812
ambd_125,bench_subframe_cycles,12288
ambd_125,cell_area_um2,571322
ambd_125,core_area_um2,2.81681e+06
ambd_125,die_area_um2,2.92326e+06
ambd_125,excepted_endpoints,1250
ambd_125,exceptions,25
ambd_125,hold_slack_ns,0.139294
ambd_125,max_delays_ns,8
ambd_125,period_ns,8
ambd_125,power_mw,42.8517
ambd_125,setup_slack_ns,0.629529
ambd_125,subframe_time_ns,98304
ambd_125,synth_cells,24747
ambd_125,timed_endpoints,43489
ambd_125,wire_length_um,2.40199e+06
ambd_2_1,bench_candidate_latency,194
ambd_2_1,bench_overlap_end_ns,161268
ambd_2_1,bench_overlap_start_ns,134559
ambd_2_1,bench_subframe_cycles,12288
ambd_2_1,cell_area_um2,566528
ambd_2_1,core_area_um2,2.81681e+06
ambd_2_1,die_area_um2,2.92326e+06
ambd_2_1,excepted_endpoints,1256
ambd_2_1,exceptions,25
ambd_2_1,hold_slack_ns,0.130279
ambd_2_1,max_delays_ns,8.7
ambd_2_1,period_ns,8.7
ambd_2_1,power_mw,38.6733
ambd_2_1,setup_slack_ns,0.768982
ambd_2_1,synth_cells,24891
ambd_2_1,timed_endpoints,43492
ambd_2_1,wire_length_um,2.10787e+06
