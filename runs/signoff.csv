name,figure,value
jb2_chip,bench_bist_group0_end_ns,59367
jb2_chip,bench_bist_group0_start_ns,18317
jb2_chip,bench_bist_group1_end_ns,108967
jb2_chip,bench_bist_group1_start_ns,67517
jb2_chip,bench_bist_group2_end_ns,202267
jb2_chip,bench_bist_group2_start_ns,117117
jb2_chip,bench_bist_group3_end_ns,277167
jb2_chip,bench_bist_group3_start_ns,210417
jb2_chip,bench_decode_exact_cycles,91
jb2_chip,bench_decode_refine_cycles,3229
jb2_chip,bench_exact_cycles,531
jb2_chip,bench_exact_end_ns,151748
jb2_chip,bench_exact_start_ns,129288
jb2_chip,bench_peak_end_ns,186709
jb2_chip,bench_peak_start_ns,182786
jb2_chip,bench_refine_cycles,3178
jb2_chip,cell_area_um2,933460
jb2_chip,core_area_um2,4.36965e+06
jb2_chip,die_area_um2,7.62312e+06
jb2_chip,excepted_endpoints,7778
jb2_chip,exceptions,21
jb2_chip,hold_slack_ns,0.024183
jb2_chip,max_delays_ns,8
jb2_chip,period_ns,8.474
jb2_chip,power_mw,101.494
jb2_chip,setup_slack_ns,0.383801
jb2_chip,synth_cells,32096
jb2_chip,timed_endpoints,79300
jb2_chip,wire_length_um,3.44177e+06
