# Floorplan: outline, macros, pins and rows from the plan

source $::env(FLOW_DIR)/common.tcl

read_physical
read_timing_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints

source $build/1_outline.tcl
source $platform/openRoad/make_tracks.tcl
source $build/1_macros.tcl
source $build/1_pins.tcl

# Rows stop a halo short of every macro.
set halo [setting floorplan.halo]
cut_rows -halo_width_x $halo -halo_width_y $halo

set_routing_layers -signal [setting route.min_layer]-[setting route.max_layer]

puts "macros placed: [check_macros]"
check_constraints

write_stage 1_floorplan
