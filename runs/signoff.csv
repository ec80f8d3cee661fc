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
ambd,hold_slack_ns,0.130279
ambd,max_delays_ns,8.7
ambd,period_ns,8.7
ambd,power_mw,38.6733
ambd,setup_slack_ns,0.768982
ambd,synth_cells,24891
ambd,timed_endpoints,43492
ambd,wire_length_um,2.10787e+06
