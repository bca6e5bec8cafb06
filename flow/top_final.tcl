# Fill and the final database of the top, as in the partitions, with its boundary paths

source $::env(FLOW_DIR)/final.tcl
source $flow_dir/top_boundary.tcl
report_boundary 9_final
