# Detailed route and antenna check

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_design $build/7_global_route.odb
# The repair on the routed layout draws from the same cells as placement's.
set_dont_use [setting place.dont_use]
set min_layer [setting route.min_layer]
set max_layer [setting route.max_layer]
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Guides for the router, from the same global route that the last stage judged
global_route_counted

file delete -force $build/8_route_drc.rpt
source $flow_dir/spare_stubs.tcl
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $build/8_route_drc.rpt

# Repair on the routed wires, from a hook of the tool layer when it gives one
if {[info exists ::env(ROUTE_REPAIR_HOOK)] && $::env(ROUTE_REPAIR_HOOK) ne ""} {
  source $::env(ROUTE_REPAIR_HOOK)
}

count_spare_stubs

# Antennas after the router's own cure
set antenna_nets [check_antennas]
check_placement
check_supplies

write_stage 8_route

# Violations the router left, from its report
set violations 0
if {[file exists $build/8_route_drc.rpt]} {
  set drc_file [open $build/8_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $drc_file]]
  close $drc_file
}

read_extracted_parasitics $build/8_route.spef
stage_figures 8_route [dict create overflow $::route_overflow drc $violations antenna_nets $antenna_nets]
