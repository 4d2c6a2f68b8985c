# laypnr: setup and hold repair on extracted parasitics after detailed routing, with new routes and
# extraction in each round
repair_routed_timing -hold_margin $::env(SRA_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
