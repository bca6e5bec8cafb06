# Setup and hold repair on the routed layout, sourced by the route stage
# The router's own command repairs on extracted parasitics, routes the change
# and extracts again, and takes back a round that makes things worse. The
# margins (ps) come from the level's settings, [route] routed_setup_margin and
# routed_hold_margin.
repair_routed_timing -rounds 3 -setup_margin [setting route.routed_setup_margin] \
  -hold_margin [setting route.routed_hold_margin] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
