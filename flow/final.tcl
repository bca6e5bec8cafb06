# Fill and the final database, DEF and netlist

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_design $build/8_route.odb

filler_placement [setting final.fill_cells]
global_connect
check_placement
check_supplies

file mkdir $build/final
write_db $build/final/$level.odb
write_def $build/final/$level.def

write_netlist $build/final/$level.v

read_extracted_parasitics $build/final/$level.spef
report_clock_skew > $build/9_final_skew.txt

stage_figures 9_final
