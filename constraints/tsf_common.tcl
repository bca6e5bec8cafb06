# Settings shared by every level and mode, read after the clocks and case analysis

set clk_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Margins
set_clock_uncertainty -setup 29 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their delays get 10% where other cells get 5%.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x32} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells] > 0} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}

# Port drivers and loads
# Timing views are written with no_port_drivers set, because the view would
# otherwise count the driving cell into every arc.
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Partition boundaries
# A path between partitions runs from a register at one partition's pin through
# one channel to a register at the other's pin. Each partition keeps 30% of the
# period for its side and the channel gets 40% less the uncertainty, so from inside
# a partition the outside takes 70% of the period less the uncertainty.
set core_boundary [expr {0.7 * $clk_period - 29}]
set ring_boundary [expr {0.7 * $ring_period - 29}]

# A partition's scan ports see the top's budget (45% of the period) and 10% more
# for the top's own buffer and wire.
set partition_scan [expr {0.55 * $clk_period}]

# Crossings between clk and ring_clk
# The ring nodes pass Gray-coded FIFO pointers and two-flop synchronized flags
# between the clocks, and FIFO words are read only after their pointer has crossed.
# We bound every crossing to one core clock period instead of timing it, which
# keeps the skew between pointer bits under the shortest time between two steps.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The synchronizer's first stage takes either value, so the crossings have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
