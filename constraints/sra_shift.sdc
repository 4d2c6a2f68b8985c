# core clock
create_clock -name clk -period 10000 [get_ports clk]

# register file clock
# scan_en holds the gate inside u_csr_clock open, so csr_clk follows every clk pulse during shift
create_generated_clock -name csr_clk -source [get_ports clk] -master_clock clk -edges {1 2 3} \
  [get_pins u_csr_clock.u_icg/GCLK]

# clock uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift
# scan_en is high for the whole shift, so every scan mux selects its chain and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they take a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]

# port delays from the mean clock arrival, half the shift period on every port
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$core_clock -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max 5000 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
