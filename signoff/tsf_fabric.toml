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

# Memories
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
