# Fill and the final database, DEF and netlist

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
set ::keep_scan_ring_paths 1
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

# Scan paths into ring_clk registers, which the earlier stages left out
set scan_ring_wns ""
set scan_ring [find_timing_paths -path_delay max -corner slow -from [get_ports {scan_en scan_in*}] \
  -to [get_clocks ring_clk] -sort_by_slack]
if {[llength $scan_ring] > 0} {
  set scan_ring_wns [format %.1f [get_property [lindex $scan_ring 0] slack]]
  report_checks -path_delay max -corner slow -from [get_ports {scan_en scan_in*}] -to [get_clocks ring_clk] \
    -digits 1 > $build/9_final_scan_ring_paths.txt
}
drop_scan_ring_setup
stage_figures 9_final [dict create scan_ring_wns_ps $scan_ring_wns]
