include = "signoff/tsf_fabric.limits.toml"
design = "designs/tsf_fabric.json"

[files]
synth = "build/tsf_fabric/synth/tsf_fabric.v"
def = "build/tsf_fabric/final/tsf_fabric.def"
gds = "build/tsf_fabric/final/tsf_fabric.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tsf_fabric.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsf_fabric.shift.sdc"]

# Memories: the calendars, and the slices' memories, which the bench runs around the fabric
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Partition bench: grants, sidebands and delivery at the fabric's own pins
[[extra_bench]]
top = "tsf_fabric_tb"
files = ["tb/fabric/tsf_fabric_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
timescale = "1ns/1ps"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Port budgets, derived in the specification (Timing budgets)
[[timing.port]]
name = "in*"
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
name = "out*"
modes = ["func"]
output_ns = [0.0, 0.6385]

[[timing.port]]
name = "grant*"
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
name = "in*"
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
name = "out*"
modes = ["shift"]
output_ns = [0.0, 6.971]

[[timing.port]]
name = "grant*"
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

# Sideband bits that the crossbar does not read
[[allow]]
what = "unread_input"
names = ["in0_side[2]", "in0_side[3]", "in0_side[4]", "in0_side[5]", "in0_side[6]", "in0_side[7]", "in1_side[2]", "in1_side[3]", "in1_side[4]", "in1_side[5]", "in1_side[6]", "in1_side[7]", "in2_side[2]", "in2_side[3]", "in2_side[4]", "in2_side[5]", "in2_side[6]", "in2_side[7]", "in3_side[2]", "in3_side[3]", "in3_side[4]", "in3_side[5]", "in3_side[6]", "in3_side[7]"]
reason = "the beat number and the five zero bits of each input's sideband carry nothing the crossbar needs, since it counts beats itself; the bits stay on the port so that both directions share one sideband format"
