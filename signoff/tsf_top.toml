include = "signoff/tsf_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tsf_top/synth/tsf_top.v"
def = "build/tsf_top/final/tsf_top.def"
gds = "build/tsf_top/final/tsf_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tsf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsf_top.shift.sdc"]

# Hardened partitions
[[macro]]
name = "tsf_slice"
lef = "build/tsf_slice/views/tsf_slice.lef"
gds = "build/tsf_slice/final/tsf_slice.gds"
lib = { slow = "build/tsf_slice/views/tsf_slice_slow.lib", fast = "build/tsf_slice/views/tsf_slice_fast.lib", typical = "build/tsf_slice/views/tsf_slice_typical.lib" }

[[macro]]
name = "tsf_fabric"
lef = "build/tsf_fabric/views/tsf_fabric.lef"
gds = "build/tsf_fabric/final/tsf_fabric.gds"
lib = { slow = "build/tsf_fabric/views/tsf_fabric_slow.lib", fast = "build/tsf_fabric/views/tsf_fabric_fast.lib", typical = "build/tsf_fabric/views/tsf_fabric_typical.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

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
