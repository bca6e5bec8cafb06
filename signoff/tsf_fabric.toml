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
