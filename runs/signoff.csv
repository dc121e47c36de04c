name,figure,value
jb2_chip,bench_bist_group0_end_ns,57067
jb2_chip,bench_bist_group0_start_ns,18317
jb2_chip,bench_bist_group1_end_ns,104367
jb2_chip,bench_bist_group1_start_ns,65217
jb2_chip,bench_bist_group2_end_ns,193067
jb2_chip,bench_bist_group2_start_ns,112517
jb2_chip,bench_bist_group3_end_ns,265667
jb2_chip,bench_bist_group3_start_ns,201217
jb2_chip,bench_decode_end_ns,272768
jb2_chip,bench_decode_exact_cycles,91
jb2_chip,bench_decode_refine_cycles,3227
jb2_chip,bench_decode_start_ns,2968
jb2_chip,bench_exact_cycles,530
jb2_chip,bench_exact_end_ns,150228
jb2_chip,bench_exact_start_ns,129028
jb2_chip,bench_full_read_cycles,3178
jb2_chip,bench_full_read_end_ns,715468
jb2_chip,bench_full_read_peak_end_ns,618282
jb2_chip,bench_full_read_peak_start_ns,614578
jb2_chip,bench_full_read_start_ns,588388
jb2_chip,bench_peak_end_ns,183232
jb2_chip,bench_peak_start_ns,179528
jb2_chip,bench_refine_cycles,3178
jb2_chip,cell_area_um2,952879
jb2_chip,core_area_um2,4.36965e+06
jb2_chip,die_area_um2,7.62312e+06
jb2_chip,excepted_endpoints,7805
jb2_chip,exceptions,21
jb2_chip,hold_slack_ns,0.026007
jb2_chip,max_delays_ns,8
jb2_chip,period_ns,8
jb2_chip,power_mw,111.906
jb2_chip,setup_slack_ns,0.399426
jb2_chip,synth_cells,32935
jb2_chip,timed_endpoints,80007
jb2_chip,wire_length_um,3.5103e+06
