# Top level, functional mode

# Clocks
create_clock -name clk -period 953.674 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Mode
# Scan is off in functional use. scan_en stays free and is timed as a port, so
# that the layout flow, which reads this file, repairs hold on the shift paths too.
set_case_analysis 0 [get_ports scan_mode]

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
# The scan pins sit at the left edge and the far slices are about 350 um away,
# so the outside keeps only 20% of the period and the top's wire gets the rest
# of what the partitions leave it (they take 55% for themselves).
set scan [expr {0.2 * $clk_period}]
set_input_delay {*}$core -max $scan [get_ports {scan_in* scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core -max $scan [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Ring clock: control ring
set_input_delay {*}$ring -max 4500 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 4500 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# Resets
# Both resets are asserted asynchronously and released through tsf_reset_sync,
# so each gets a bound of its clock's period instead of a budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizers' first stages take either value, so the resets have no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Scan inputs into the ring clock's registers
# scan_en and scan_in are timed against clk, but they only change between
# shift and capture, never in functional use, and in shift both clocks run
# at 10 ns. Their paths into ring_clk registers get one ring period, in place
# of the one core period that bounds the synchronized crossings.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports {scan_en scan_in*}] -to [get_clocks ring_clk]
