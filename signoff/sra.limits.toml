# sort-reduce accumulator, flat, ASAP7
kind = "block"
kit = "asap7"

# planned cells: twice the estimate of about 85,000, since synthesis settings alone move the
# count by half; sign-off bars the synthesized netlist at 1.5 times this setting
cells = 170000

[limits]
# 3% per rail at 1.25 times full-load power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
# M8 and M9 carry power only
top_layer = "M7"

# functional mode
[[timing.clock]]
name = ["csr_clk"]
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# stream interfaces
[[timing.port]]
name = ["rec_*", "desc_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.360]

# AXI4-Lite, 50% of its clock's period
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# clock enable, resets, scan and BIST pins, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# eight records per cycle, from the workload run
[[goal]]
figure = "bench_records_per_cycle"
min = 7.99

# outline: the die's rectangle with the notch counted, no larger than the one that starts the
# cells of the frozen RTL at 56% (1,019 rows, 275.13 x 366.822 um, about 100,924 um2)
[[goal]]
figure = "die_area_um2"
max = 101000
