# Timing view of the routed block for one mode at one corner, and the flat slack that checks it.
# One corner a session: with several corners loaded, a fast view takes the slow corner's
# clock-to-output. The mode's constraints come without driving cells, loads, clock uncertainty and
# port budgets, which the chip gives at its own level; clocks, case analysis and derates stay.
# From the environment: VIEW_LIBS (the corner's Liberty files), ODB_FILE, SPEF_FILE, VIEW_SDC,
# VIEW_NAME, LIB_FILE, and SLACK_FILE for the flat slack of every port.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

# The view's setup and hold checks at the inputs carry the derates; its clock-to-output and clock tree
# arcs leave them out, and the chip derates those (integration notes, Hand-off views).
write_timing_model -library_name $::env(VIEW_NAME) -cell_name sra $::env(LIB_FILE)

# The view check times the view in a top of its own with every port at the clock pin's edge, so the
# flat block gets the same budgets here.
source [file join [file dirname [info script]] view_slack.tcl]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
sra_port_slack $::env(SLACK_FILE)
