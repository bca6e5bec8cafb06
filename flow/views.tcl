# Views of a routed partition for the top: its abstract and one corner's timing model

source $::env(FLOW_DIR)/common.tcl

# The views leave the port drivers out, which would otherwise count into every arc.
set ::no_port_drivers 1
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
read_timing_libraries $corner
read_db $build/final/$level.odb
read_constraints
read_spef -corner $corner $build/final/$level.spef

file mkdir $build/views
write_timing_model -corner $corner -library_name ${level}_$corner $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
