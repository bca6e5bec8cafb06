# Slice partition, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Mode
# scan_mode holds the clock gates open. scan_en is timed as a port, since it
# toggles between shift and capture.
set_case_analysis 1 [get_ports scan_mode]

source constraints/tsf_common.tcl

# Core clock: client buses
# The top's pins lie next to the slice's outer edge. Beyond its own 380 ps the
# top keeps 10% of the period for its buffer and wire.
set client [expr {380 + 0.1 * $clk_period}]
set_input_delay {*}$core -max $client [get_ports ing_*]
set_input_delay {*}$core -min 0 [get_ports ing_*]
set_output_delay {*}$core -max $client [get_ports egr_*]
set_output_delay {*}$core -min 0 [get_ports egr_*]

# Core clock: fabric, timebase and core reset
set boundary_inputs [get_ports {frx_* grant_* tb_* rst_n}]
set_input_delay {*}$core -max $core_boundary $boundary_inputs
set_input_delay {*}$core -min 0 $boundary_inputs
set_output_delay {*}$core -max $core_boundary [get_ports ftx_*]
set_output_delay {*}$core -min 0 [get_ports ftx_*]

# Core clock: scan chains and enable
set_input_delay {*}$core -max $partition_scan [get_ports {scan_in[0] scan_in[1] scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_en}]
set_output_delay {*}$core -max $partition_scan [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1]}]

# Ring clock: scan chain and enable
# Chain 2 holds the ring node's registers, so its ports count from ring_clk,
# and scan_en gets a second minimum delay on ring_clk for the node's registers.
# Both clocks come from one tester source in shift, so these paths keep their
# hold checks, which the crossings' exceptions would otherwise take away.
# scan_en's setup stays on clk alone.
set_input_delay {*}$ring -max $partition_scan [get_ports {scan_in[2]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[2]}]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$ring -max $partition_scan [get_ports {scan_out[2]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[2]}]

# Ring clock: ring segment and ring reset
set_input_delay {*}$ring -max $ring_boundary [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring -max $ring_boundary [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Slice number
# slice_id is tied at the top and never changes, so it gets a bound of one ring
# clock period instead of a budget. It is read in both clock domains.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports slice_id*]
# A tied input has no hold check.
set_false_path -hold -from [get_ports slice_id*]
