name,figure,value
lsu_part,bench_bist_group0_end_ns,4888.6
lsu_part,bench_bist_group0_start_ns,1213.6
lsu_part,bench_bist_group1_end_ns,9090.8
lsu_part,bench_bist_group1_start_ns,8153.3
lsu_part,bench_cycles,3860
lsu_part,bench_load_b128_cycles_per_wave,16
lsu_part,bench_load_b32_cycles_per_wave,4
lsu_part,bench_load_b64_cycles_per_wave,8
lsu_part,bench_load_latency_cycles,10
lsu_part,bench_store_cycles_per_wave,35.6
lsu_part,bench_store_window_end_ns,3436.4
lsu_part,bench_store_window_start_ns,1912
lsu_part,cell_area_um2,11602.2
lsu_part,core_area_um2,23003
lsu_part,die_area_um2,24367
lsu_part,excepted_endpoints,0
lsu_part,exceptions,5
lsu_part,hold_slack_ns,0.005322
lsu_part,period_ns,0.892
lsu_part,power_mw,21.6852
lsu_part,setup_slack_ns,0.006479
lsu_part,synth_cells,77410
lsu_part,timed_endpoints,128821
lsu_part,wire_length_um,542409
lsu_top,bench_bist_group0_end_ns,4889.5
lsu_top,bench_bist_group0_start_ns,1213.6
lsu_top,bench_bist_group1_end_ns,9091.7
lsu_top,bench_bist_group1_start_ns,8153.3
lsu_top,bench_cycles,3860
lsu_top,bench_load_b128_cycles_per_wave,16
lsu_top,bench_load_b32_cycles_per_wave,4
lsu_top,bench_load_b64_cycles_per_wave,8
lsu_top,bench_load_latency_cycles,10
lsu_top,bench_store_cycles_per_wave,35.6
lsu_top,bench_store_window_end_ns,3436.4
lsu_top,bench_store_window_start_ns,1912
lsu_top,cell_area_um2,8069.9
lsu_top,core_area_um2,169902
lsu_top,die_area_um2,173702
lsu_top,excepted_endpoints,3968
lsu_top,exceptions,19
lsu_top,hold_slack_ns,-0.011317
lsu_top,max_delays_ns,0.892
lsu_top,multicycles,3
lsu_top,period_ns,0.892
lsu_top,power_mw,111.372
lsu_top,setup_slack_ns,-0.082773
lsu_top,synth_cells,37632
lsu_top,timed_endpoints,121299
lsu_top,wire_length_um,1.57119e+06
