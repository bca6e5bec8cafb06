# Detailed route of the top, as in the partitions, with its boundary paths

source $::env(FLOW_DIR)/route.tcl
source $flow_dir/top_boundary.tcl
report_boundary 8_route
