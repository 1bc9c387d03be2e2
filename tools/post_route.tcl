# Post-route timing repair of laypnr, sourced by flow/route.tcl through POST_ROUTE_HOOK: rounds of
# repair on extracted wires, each routed and extracted again, and undone where it loses
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
