name,figure,value
kvf_bank-base,bench_cycles,8746
kvf_bank-base,bench_lookups_per_cycle,3
kvf_bank-base,bench_queue_lookups_per_cycle,2
kvf_bank-base,bench_random_lookups_per_cycle,2.64
kvf_bank-base,bench_random_queue_lookups_per_cycle,3
kvf_bank-base,bench_shifted_lookups_per_cycle,3
kvf_bank-base,bench_strided_lookups_per_cycle,3
kvf_bank-base,bench_window_end_ns,3277.4
kvf_bank-base,bench_window_start_ns,775.4
kvf_bank-base,cell_area_um2,7063.21
kvf_bank-base,core_area_um2,16879
kvf_bank-base,die_area_um2,17448.8
kvf_bank-base,excepted_endpoints,0
kvf_bank-base,exceptions,2
kvf_bank-base,hold_slack_ns,0.00526
kvf_bank-base,period_ns,0.833
kvf_bank-base,power_mw,63.4075
kvf_bank-base,setup_slack_ns,0.0188
kvf_bank-base,synth_cells,34833
kvf_bank-base,timed_endpoints,46848
kvf_bank-base,wire_length_um,345819
kvf_bank-p2m,bench_cycles,8746
kvf_bank-p2m,bench_lookups_per_cycle,3
kvf_bank-p2m,bench_queue_lookups_per_cycle,2
kvf_bank-p2m,bench_random_lookups_per_cycle,2.64
kvf_bank-p2m,bench_random_queue_lookups_per_cycle,3
kvf_bank-p2m,bench_shifted_lookups_per_cycle,3
kvf_bank-p2m,bench_strided_lookups_per_cycle,3
kvf_bank-p2m,bench_window_end_ns,3277.4
kvf_bank-p2m,bench_window_start_ns,775.4
kvf_bank-p2m,cell_area_um2,7382.42
kvf_bank-p2m,core_area_um2,16879
kvf_bank-p2m,die_area_um2,17448.8
kvf_bank-p2m,excepted_endpoints,0
kvf_bank-p2m,exceptions,2
kvf_bank-p2m,hold_slack_ns,0.011797
kvf_bank-p2m,period_ns,0.833
kvf_bank-p2m,power_mw,63.8873
kvf_bank-p2m,setup_slack_ns,0.023192
kvf_bank-p2m,synth_cells,36152
kvf_bank-p2m,timed_endpoints,49252
kvf_bank-p2m,wire_length_um,353515
kvf_top-base,bench_cycles,8746
kvf_top-base,bench_lookups_per_cycle,3
kvf_top-base,bench_queue_lookups_per_cycle,2
kvf_top-base,bench_random_lookups_per_cycle,2.64
kvf_top-base,bench_random_queue_lookups_per_cycle,3
kvf_top-base,bench_shifted_lookups_per_cycle,3
kvf_top-base,bench_strided_lookups_per_cycle,3
kvf_top-base,bench_window_end_ns,3277.4
kvf_top-base,bench_window_start_ns,775.4
kvf_top-base,cell_area_um2,10020
kvf_top-base,core_area_um2,161680
kvf_top-base,die_area_um2,161712
kvf_top-base,die_aspect,2
kvf_top-base,excepted_endpoints,430
kvf_top-base,exceptions,10
kvf_top-base,hold_slack_ns,-0.002851
kvf_top-base,max_delays_ns,12.083
kvf_top-base,period_ns,0.833
kvf_top-base,power_mw,554.589
kvf_top-base,setup_slack_ns,-0.230728
kvf_top-base,synth_cells,48918
kvf_top-base,timed_endpoints,58116
kvf_top-base,wire_length_um,1.66114e+06
kvf_top-p2m,bench_cycles,8746
kvf_top-p2m,bench_lookups_per_cycle,3
kvf_top-p2m,bench_queue_lookups_per_cycle,2
kvf_top-p2m,bench_random_lookups_per_cycle,2.64
kvf_top-p2m,bench_random_queue_lookups_per_cycle,3
kvf_top-p2m,bench_shifted_lookups_per_cycle,3
kvf_top-p2m,bench_strided_lookups_per_cycle,3
kvf_top-p2m,bench_window_end_ns,3277.4
kvf_top-p2m,bench_window_start_ns,775.4
kvf_top-p2m,cell_area_um2,10027.2
kvf_top-p2m,core_area_um2,161680
kvf_top-p2m,die_area_um2,161712
kvf_top-p2m,die_aspect,2
kvf_top-p2m,excepted_endpoints,430
kvf_top-p2m,exceptions,10
kvf_top-p2m,hold_slack_ns,-0.001909
kvf_top-p2m,max_delays_ns,12.083
kvf_top-p2m,period_ns,0.833
kvf_top-p2m,power_mw,558.436
kvf_top-p2m,setup_slack_ns,-0.238037
kvf_top-p2m,synth_cells,48918
kvf_top-p2m,timed_endpoints,58132
kvf_top-p2m,wire_length_um,1.65979e+06
