# Top level, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Mode
# scan_mode holds the clock gates open and bypasses the reset synchronizers.
# scan_en is timed as a port, since it toggles between shift and capture.
set_case_analysis 1 [get_ports scan_mode]

source constraints/tsf_common.tcl

# Core clock: client buses
set_input_delay {*}$core -max 380 [get_ports ing*]
set_input_delay {*}$core -min 0 [get_ports ing*]
set_output_delay {*}$core -max 380 [get_ports egr*]
set_output_delay {*}$core -min 0 [get_ports egr*]

# Core clock: frame reference
set_input_delay {*}$core -max 480 [get_ports frame_ref]
set_input_delay {*}$core -min 0 [get_ports frame_ref]

# Core clock: scan chains and enable
set_input_delay {*}$core -max 4500 [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[12] scan_in[14] scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[12] scan_in[14] scan_en}]
set_output_delay {*}$core -max 4500 [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[12] scan_out[14]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[12] scan_out[14]}]

# Ring clock: scan chains and enable
# The last chain of each slice and of the fabric (2, 5, 8, 11 and 13) and the
# top's own chain 15 hold ring node registers, so their ports count from
# ring_clk, and scan_en gets a second minimum delay on ring_clk for those
# registers. Both clocks come from one tester source in shift, so these paths
# keep their hold checks, which the crossings' exceptions would otherwise take
# away. scan_en's setup stays on clk alone.
set_input_delay {*}$ring -max 4500 [get_ports {scan_in[2] scan_in[5] scan_in[8] scan_in[11] scan_in[13] scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[2] scan_in[5] scan_in[8] scan_in[11] scan_in[13] scan_in[15]}]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[2] scan_out[5] scan_out[8] scan_out[11] scan_out[13] scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[2] scan_out[5] scan_out[8] scan_out[11] scan_out[13] scan_out[15]}]

# Ring clock: control ring
set_input_delay {*}$ring -max 4500 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 4500 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# Resets
# In scan mode both resets pass the bypassed synchronizers straight to the
# distribution registers. They stay asynchronous to the tester's clocks and get
# a bound of one shift period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# The tester holds both resets still while it shifts, so they have no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
