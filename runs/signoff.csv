name,figure,value
sra,bench_free_slot_share,0.0465
sra,bench_peak_free_slot_share,0.9111
sra,bench_peak_from_ns,803.072
sra,bench_peak_records_per_cycle,7.686
sra,bench_peak_to_ns,3232.81
sra,bench_records_per_cycle,7.9922
sra,bench_spill_distinct_records_per_cycle,0.9082
sra,bench_throughput_records_per_cycle,8
sra,cell_area_um2,37351.5
sra,core_area_um2,97399
sra,die_area_um2,100143
sra,excepted_endpoints,0
sra,exceptions,2
sra,hold_slack_ns,0.009517
sra,period_ns,0.714
sra,power_mw,199.603
sra,setup_slack_ns,0.015269
sra,synth_cells,182659
sra,timed_endpoints,209268
sra,wire_length_um,1.85957e+06
