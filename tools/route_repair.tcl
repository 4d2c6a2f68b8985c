# laypnr: setup and hold repair on extracted parasitics after detailed routing, with new routes and
# extraction in each round
# Setup is repaired to 10 ps over the limit, because the sign-off run extracts the wires itself and
# the flow met 714 ps by 1.5 ps without a margin. The scan shift mode is timed beside func, so hold is
# repaired to the same margin under both sets of constraints.
source $::env(SRA_SHIFT_MODE_TCL)
source $::env(SRA_REPAIR_SETTINGS)

repair_routed_timing -setup_margin 10 -hold_margin $::env(SRA_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
