# Detailed route and antenna check

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_design $build/7_global_route.odb
set min_layer [setting route.min_layer]
set max_layer [setting route.max_layer]
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Guides for the router, from the same global route that the last stage judged
global_route_counted

detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $build/8_route_drc.rpt -droute_time_limit [setting route.time_limit]

# Antennas after the router's own cure
set antenna_nets [check_antennas]
check_placement
check_supplies

write_stage 8_route

# The router's checker afresh
with_output_to_variable drc_report {
  detailed_route -check_only -output_drc $build/8_route_check.rpt
}
puts -nonewline $drc_report
set violations -1
regexp {(\d+)\s+violations?} $drc_report -> violations

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_figures 8_route [dict create overflow $::route_overflow drc $violations antenna_nets $antenna_nets]
