# core clock
create_clock -name clk -period 714 [get_ports clk]

# register file clock
# csr_clk comes from the kit clock gate inside u_csr_clock, which passes every second clk pulse
create_generated_clock -name csr_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} \
  [get_pins u_csr_clock.u_icg/GCLK]

# clock uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan_en is low in functional mode, so the scan muxes are closed and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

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

# port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# record stream
set record_inputs [get_ports {rec_tdata[*] rec_tkeep[*] rec_tuser[*] rec_tvalid rec_tlast}]
set_input_delay {*}$core_clock -max 290 $record_inputs
set_input_delay {*}$core_clock -min 0 $record_inputs
set_output_delay {*}$core_clock -max 360 [get_ports rec_tready]
set_output_delay {*}$core_clock -min 0 [get_ports rec_tready]

# descriptor stream
set descriptor_inputs [get_ports {desc_tdata[*] desc_tuser[*] desc_tvalid desc_tlast}]
set_input_delay {*}$core_clock -max 290 $descriptor_inputs
set_input_delay {*}$core_clock -min 0 $descriptor_inputs
set_output_delay {*}$core_clock -max 360 [get_ports desc_tready]
set_output_delay {*}$core_clock -min 0 [get_ports desc_tready]

# result stream
set result_outputs [get_ports {res_tdata[*] res_tkeep[*] res_tvalid res_tlast}]
set_input_delay {*}$core_clock -max 290 [get_ports res_tready]
set_input_delay {*}$core_clock -min 0 [get_ports res_tready]
set_output_delay {*}$core_clock -max 360 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# clock enable and core reset
set_input_delay {*}$core_clock -max 357 [get_ports {csr_clk_en rst_n}]
set_input_delay {*}$core_clock -min 0 [get_ports {csr_clk_en rst_n}]

# scan
set_input_delay {*}$core_clock -max 357 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 357 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# memory BIST
set_input_delay {*}$core_clock -max 357 [get_ports mbist_start]
set_input_delay {*}$core_clock -min 0 [get_ports mbist_start]
set_output_delay {*}$core_clock -max 357 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_clock -min 0 [get_ports {mbist_done mbist_fail}]

# AXI4-Lite slave and register reset
set register_clock [at_mean_arrival csr_clk]
set register_inputs [get_ports {csr_rst_n csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid csr_bready
                                csr_araddr[*] csr_arvalid csr_rready}]
set register_outputs [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready csr_rdata[*] csr_rresp[*]
                                 csr_rvalid csr_irq}]
set_input_delay {*}$register_clock -max 714 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 714 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs
