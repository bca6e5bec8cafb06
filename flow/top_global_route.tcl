# Global route of the top, as in the partitions, with its boundary paths

source $::env(FLOW_DIR)/global_route.tcl
source $flow_dir/top_boundary.tcl
report_boundary 7_global_route
