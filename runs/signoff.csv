name,figure,value
sra,bench_bist_drop_wait_cycles_max,2682
sra,bench_free_slot_share,0.0465
sra,bench_last_result_cycles_max,31
sra,bench_last_result_cycles_min,28
sra,bench_line_1024_ahead_records_per_cycle,8
sra,bench_line_1024_together_records_per_cycle,8
sra,bench_line_64_ahead_records_per_cycle,8
sra,bench_line_64_together_records_per_cycle,8
sra,bench_line_mixed_ahead_records_per_cycle,8
sra,bench_line_mixed_together_records_per_cycle,8
sra,bench_peak_batch_records_per_cycle_max,7.552
sra,bench_peak_batch_records_per_cycle_min,7.521
sra,bench_peak_free_slot_share,0.9111
sra,bench_peak_from_ns,803.072
sra,bench_peak_records_per_cycle,7.686
sra,bench_peak_to_ns,3232.81
sra,bench_records_per_cycle,7.9922
sra,bench_spill_distinct_records_per_cycle,0.9082
sra,bench_throughput_records_per_cycle,8
sra,cell_area_um2,37661.7
sra,core_area_um2,97399
sra,die_area_um2,100143
sra,excepted_endpoints,0
sra,exceptions,2
sra,hold_slack_ns,0.010959
sra,period_ns,0.714
sra,power_mw,202.179
sra,setup_slack_ns,0.010985
sra,synth_cells,181310
sra,timed_endpoints,209904
sra,wire_length_um,1.95031e+06
