# Respin of the slice: the missed-replay flag on the base's routed layout
include = "signoff/tsf_slice.limits.toml"
name = "tsf_slice-respin"
design = "signoff/respin/tsf_slice.json"
# Each respin run waits for frame boundaries, 131,072 cycles apart, so the
# bench runs take about two minutes together.
patience = 4

# Folders of the base's final layouts and of the changed ones
[vars]
base = "build"
respin = "build/respin"

[files]
synth = "$respin/tsf_slice/tsf_slice.v"
def = "$respin/tsf_slice/tsf_slice.def"
gds = "$respin/tsf_slice/tsf_slice.gds"

# Metal-only change: nothing through M1, and no cell added, removed, resized or moved
[frozen]
start = "$base/tsf_slice/final/tsf_slice.def"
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
sdc = ["constraints/tsf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsf_slice.shift.sdc"]

# Memories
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
name = "ing*"
modes = ["func"]
input_ns = [0.0, 0.4753]

[[timing.port]]
name = "egr*"
modes = ["func"]
output_ns = [0.0, 0.4753]

[[timing.port]]
name = "frx*"
modes = ["func"]
input_ns = [0.0, 0.6385]

[[timing.port]]
name = "grant*"
modes = ["func"]
input_ns = [0.0, 0.6385]

[[timing.port]]
name = "tb_*"
modes = ["func"]
input_ns = [0.0, 0.6385]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.6385]

[[timing.port]]
name = "ftx*"
modes = ["func"]
output_ns = [0.0, 0.6385]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 6.971]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 6.971]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 6.971]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5245]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.5245]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5245]

[[timing.port]]
name = "ing*"
modes = ["shift"]
input_ns = [0.0, 1.38]

[[timing.port]]
name = "egr*"
modes = ["shift"]
output_ns = [0.0, 1.38]

[[timing.port]]
name = "frx*"
modes = ["shift"]
input_ns = [0.0, 6.971]

[[timing.port]]
name = "grant*"
modes = ["shift"]
input_ns = [0.0, 6.971]

[[timing.port]]
name = "tb_*"
modes = ["shift"]
input_ns = [0.0, 6.971]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 6.971]

[[timing.port]]
name = "ftx*"
modes = ["shift"]
output_ns = [0.0, 6.971]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 6.971]

[[timing.port]]
name = "ring_rst_n"
modes = ["shift"]
input_ns = [0.0, 6.971]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 6.971]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Crossings between clk and ring_clk, all inside the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_busy_q", "u_ring_node.reset_pending", "u_ring_node.u_core_reset_sync.second_stage"]
reason = "single-bit flags between the ring node's two sides, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_response_fifo.write_gray", "u_ring_node.u_response_fifo.read_gray", "u_ring_node.u_request_fifo.write_gray", "u_ring_node.u_request_fifo.read_gray"]
gated_by = ["u_ring_node.u_core_reset_sync.second_stage", "u_ring_node.u_core_reset_seen_sync.second_stage"]
reason = "Gray-coded FIFO pointers, one bit changing a step, into two-flop synchronizers that the node's reset handshake clears on both sides"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_response_fifo.words", "u_ring_node.u_request_fifo.words"]
reason = "a FIFO word is read only after the write pointer that covers it has crossed through its synchronizer"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied at the top and never changes while either clock runs"

# Sideband bits that the egress does not read
[[allow]]
what = "unread_input"
names = ["frx_side[2]", "frx_side[3]", "frx_side[4]", "frx_side[5]", "frx_side[6]", "frx_side[7]"]
reason = "the beat number and the five zero bits of the received sideband carry nothing the egress needs, since it counts beats itself; the bits stay on the port so that both directions share one sideband format"
