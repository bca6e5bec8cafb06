# Respin of the top: the switchover on a frame boundary, on the base's routed layout
include = ["signoff/tsf_top.limits.toml", "signoff/tsf_top.power.toml"]
name = "tsf_top-respin"
design = "signoff/respin/tsf_top.json"
patience = 4

# Folders of the base's final layouts, of the changed ones and of the
# partitions' sign-off runs
[vars]
base = "build"
respin = "build/respin"
reports = "build/signoff"

[files]
synth = "$respin/tsf_top/tsf_top.v"
def = "$respin/tsf_top/tsf_top.def"
gds = "$respin/tsf_top/tsf_top.gds"

# Metal-only change: nothing through M1, and no cell added, removed, resized or moved
[frozen]
start = "$base/tsf_top/final/tsf_top.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline", "ports"]
layers = ["V0", "M1"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tsf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsf_top.shift.sdc"]

# Hardened partitions: the changed slice, with views written from its changed
# layout, and the base's fabric, each with its own whole sign-off run
[[macro]]
name = "tsf_slice"
report = "$reports/tsf_slice-respin/report.json"
lef = "$respin/tsf_slice/views/tsf_slice.lef"
gds = "$respin/tsf_slice/tsf_slice.gds"
lib = { slow = "$respin/tsf_slice/views/tsf_slice_slow.lib", fast = "$respin/tsf_slice/views/tsf_slice_fast.lib", typical = "$respin/tsf_slice/views/tsf_slice_typical.lib" }

[[macro]]
name = "tsf_fabric"
report = "$reports/tsf_fabric/report.json"
lef = "$base/tsf_fabric/views/tsf_fabric.lef"
gds = "$base/tsf_fabric/final/tsf_fabric.gds"
lib = { slow = "$base/tsf_fabric/views/tsf_fabric_slow.lib", fast = "$base/tsf_fabric/views/tsf_fabric_fast.lib", typical = "$base/tsf_fabric/views/tsf_fabric_typical.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["build/respin/rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/respin/rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/respin/rtl/models/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Port budgets, derived in the specification (Timing budgets)
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1907]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.1907]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1907]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ing*"
modes = ["shift"]
input_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "egr*"
modes = ["shift"]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "frame_ref"
modes = ["shift"]
input_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Crossings between clk and ring_clk inside the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_node.core_busy_q", "u_node.reset_pending", "u_node.u_core_reset_sync.second_stage"]
reason = "single-bit flags between the ring node's two sides, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.u_response_fifo.write_gray", "u_node.u_response_fifo.read_gray", "u_node.u_request_fifo.write_gray", "u_node.u_request_fifo.read_gray"]
gated_by = ["u_node.u_core_reset_sync.second_stage", "u_node.u_core_reset_seen_sync.second_stage"]
reason = "Gray-coded FIFO pointers, one bit changing a step, into two-flop synchronizers that the node's reset handshake clears on both sides"

[[crossing]]
scheme = "qualified"
from = ["u_node.u_response_fifo.words", "u_node.u_request_fifo.words"]
reason = "a FIFO word is read only after the write pointer that covers it has crossed through its synchronizer"

# Resets at the pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the resets directly in shift"
