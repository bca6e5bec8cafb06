# Placement: global, scan chains, detailed, repair at both corners

source $::env(FLOW_DIR)/common.tcl

load_design $build/3_power.odb
set_routing_layers -signal [setting route.min_layer]-[setting route.max_layer]
set_dont_use [setting place.dont_use]

# Nets that run straight from a port into a block's pin at the die edge get no
# buffer, since no rows lie between the two.
set keep_nets [setting place.keep_nets none]
if {$keep_nets ne "none"} {
  set_dont_touch [get_nets $keep_nets]
}

check_macros
check_supplies

# Global placement
global_placement -timing_driven -density [setting place.density]

# Scan chains
source $flow_dir/scan_stitch.tcl

# Legal placement and repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin [setting place.setup_margin]
detailed_placement
optimize_mirroring

# Checks on the way out
check_placement
check_macros
check_supplies
check_constraints

write_stage 4_placed

# Netlist for the equivalence check, without taps and other cells that have
# no function
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[llength [get_lib_cells -quiet */$master]] == 0 && ![[[ord::get_db] findMaster $master] isBlock]} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $build/4_placed.v
