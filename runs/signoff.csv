name,figure,value
sra,bench_free_slot_share,0.0465
sra,bench_records_per_cycle,7.9922
sra,bench_spill_distinct_records_per_cycle,0.9082
sra,bench_throughput_records_per_cycle,8
sra,cell_area_um2,37110.1
sra,core_area_um2,97199.6
sra,die_area_um2,99940.7
sra,excepted_endpoints,0
sra,exceptions,2
sra,hold_slack_ns,0.00938
sra,period_ns,0.714
sra,power_mw,151.909
sra,setup_slack_ns,0.012664
sra,synth_cells,182659
sra,timed_endpoints,209268
sra,wire_length_um,1.85206e+06
