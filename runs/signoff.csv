name,figure,value
ckd_top,bench_cycles,1417
ckd_top,bench_read_bits_per_cycle,256
ckd_top,bench_read_latency_cycles,9
ckd_top,bench_write_bits_per_cycle,256
ckd_top,cell_area_um2,837920
ckd_top,core_area_um2,4.73329e+06
ckd_top,die_area_um2,4.92502e+06
ckd_top,excepted_endpoints,38784
ckd_top,exceptions,36
ckd_top,hold_slack_ns,0.076539
ckd_top,max_delays_ns,19.333
ckd_top,period_ns,13.333
ckd_top,power_mw,160.741
ckd_top,setup_slack_ns,0.201669
ckd_top,synth_cells,41828
ckd_top,timed_endpoints,61412
ckd_top,wire_length_um,5.2882e+06
