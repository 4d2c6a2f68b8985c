# The timing view alone, as the chip sees it: a top with one instance of the view's cell and a port
# for each of its pins, clocked at CLOCK_PERIOD on clk, with every port at the clock pin's edge.
# From the environment: LIB_FILE, WRAPPER_FILE (the top's netlist), CLOCK_PERIOD, SLACK_FILE.
read_liberty $::env(LIB_FILE)
read_verilog $::env(WRAPPER_FILE)
link_design sra_view
create_clock -name clk -period $::env(CLOCK_PERIOD) [get_ports clk]
set_propagated_clock [all_clocks]
# the integration notes: the view's output and clock-tree arcs leave the block's derate out
set_timing_derate -cell_delay -early 0.95 [get_cells u_sra]
set_timing_derate -cell_delay -late 1.05 [get_cells u_sra]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
source [file join [file dirname [info script]] view_slack.tcl]
sra_port_slack $::env(SLACK_FILE)
