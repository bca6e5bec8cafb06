# Setup and hold repair on the routed layout, sourced by the route stage
# The router's own command repairs on extracted parasitics, routes the change
# and extracts again, and takes back a round that makes things worse.
repair_routed_timing -rounds 3 -setup_margin 3 -hold_margin 3 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
