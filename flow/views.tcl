# Views of a placed partition for the top: its abstract and one corner's timing model

source $::env(FLOW_DIR)/common.tcl

# The views leave the port drivers out, which would otherwise count into every arc.
set ::no_port_drivers 1
set corner $::env(VIEW_CORNER)
read_timing_libraries $corner
read_db $build/4_placed.odb
read_constraints
set_routing_layers -signal [setting route.min_layer]-[setting route.max_layer]
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -corner $corner -library_name ${level}_$corner $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
