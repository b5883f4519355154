# Reassembly slice: implementation
include = "signoff/txg_slice.limits.toml"
design = "designs/txg_slice.json"

[files]
synth = "build/txg_slice/synth/txg_slice.v"
def = "build/txg_slice/final/txg_slice.def"
gds = "build/txg_slice/final/txg_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/txg_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txg_slice.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# macros that the bench of the whole engine needs
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# scan flops and chains are added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
