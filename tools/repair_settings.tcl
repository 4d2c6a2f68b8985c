# laypnr: the repair trades slack for area, and stopped 38 ps short at placement and 72 ps short
# after the clock tree on the netlist with the batch-end change, reporting that further steps cost
# more area than they gained. The outline leaves about a fifth of the core free, so area is priced
# low, and the ends within reach are closed as well as the worst one.
set_opt_config -area_per_period 20 -close_reachable 1
