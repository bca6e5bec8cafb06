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

# Spare groups, then the scan chains, which take in the spare flops
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl

# Legal placement and repair. A partition gets a buffer on every port, which
# sign-off asks for.
if {[setting place.buffer_ports no] eq "yes"} {
  buffer_ports
}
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

# Netlist for the equivalence check
write_netlist $build/4_placed.v
