include = "signoff/tsf_slice.limits.toml"
design = "designs/tsf_slice.json"

[files]
synth = "build/tsf_slice/synth/tsf_slice.v"
def = "build/tsf_slice/final/tsf_slice.def"
gds = "build/tsf_slice/final/tsf_slice.gds"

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
