# Fabric partition, functional mode

# Clocks
create_clock -name clk -period 953.674 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Mode
# Scan is off in functional use. scan_en stays free and is timed as a port, so
# that the layout flow, which reads this file, repairs hold on the shift paths too.
set_case_analysis 0 [get_ports scan_mode]

source constraints/tsf_common.tcl

# Core clock: slices, timebase and core reset
set boundary_inputs [get_ports {in?_* tb_* rst_n}]
set boundary_outputs [get_ports {out?_* grant?_*}]
set_input_delay {*}$core -max $core_boundary $boundary_inputs
set_input_delay {*}$core -min 0 $boundary_inputs
set_output_delay {*}$core -max $core_boundary $boundary_outputs
set_output_delay {*}$core -min 0 $boundary_outputs

# Core clock: scan chains and enable
# Scan ports keep the share of the period that they have in shift.
set_input_delay {*}$core -max $partition_scan [get_ports {scan_in[0] scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_en}]
set_output_delay {*}$core -max $partition_scan [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]

# Ring clock: scan chain and enable
# Chain 1 holds the ring node's registers, so its ports count from ring_clk,
# and scan_en gets a second minimum delay on ring_clk for the node's registers.
# Both clocks come from one tester source in shift, so these paths keep their
# hold checks, which the crossings' exceptions would otherwise take away.
# scan_en's setup stays on clk alone.
set_input_delay {*}$ring -max $partition_scan [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$ring -max $partition_scan [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[1]}]

# Ring clock: ring segment and ring reset
set_input_delay {*}$ring -max $ring_boundary [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring -max $ring_boundary [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan enable into the ring clock's registers
# scan_en only changes between shift and capture, never in functional use, and
# in shift both clocks run at 10 ns. Its paths into ring_clk registers get one
# ring period in place of the one core period that bounds the crossings.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
