# laypnr's timing view of a netlist with scan_en held at SCAN_ENABLE, and the flat hold slack of
# rec_tvalid with every input at the clock pin's edge, both without parasitics
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design sra
create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis $::env(SCAN_ENABLE) [get_ports scan_en]
write_timing_model -library_name case -cell_name sra $::env(VIEW_FILE)

set_input_delay 0 -clock clk [all_inputs -no_clocks]
puts "flat rec_tvalid hold [format %.2f [get_property [get_ports rec_tvalid] slack_min]]"
