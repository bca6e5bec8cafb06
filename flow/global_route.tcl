# Global route, repair on its wires, antenna repair

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_design $build/6_cts.odb
set_routing_layers -signal [setting route.min_layer]-[setting route.max_layer] \
  -clock [setting route.min_layer]-[setting route.max_layer]
set_dont_use [setting place.dont_use]

global_route_counted -congestion_report_file $build/7_congestion.rpt
set first_overflow $::route_overflow

# Repair on the routed estimate
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin [setting route.setup_margin]
repair_timing -hold -hold_margin [setting route.hold_margin]

# Repaired cells are placed legally and their nets routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_congestion_incremental.rpt

# Antennas
# The kit's LEF has no antenna rules for ASAP7 and no diode cell, so any repair
# here would be a metal bridge.
repair_antennas -jumper_only
check_placement
check_supplies
check_constraints

# Figures on a fresh route of the repaired design
global_route_counted
estimate_parasitics -global_routing
stage_figures 7_global_route [dict create overflow $::route_overflow first_overflow $first_overflow \
  route_usage_pct $::route_usage]

# Detailed routing starts only from a route with no overflow and with setup
# within reach of the repair on extracted wires.
set setup_wns [worst_slack -max -corner slow]
if {$::route_overflow != 0 || $setup_wns < [setting route.least_setup_slack]} {
  error "global route of $level has overflow $::route_overflow and setup WNS [format %.1f $setup_wns] ps"
}

write_stage 7_global_route
