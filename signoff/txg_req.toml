# Request partition: implementation
include = "signoff/txg_req.limits.toml"
design = "designs/txg_req.json"

[files]
synth = "build/txg_req/synth/txg_req.v"
def = "build/txg_req/final/txg_req.def"
gds = "build/txg_req/final/txg_req.gds"

[[mode]]
name = "func"
sdc = ["constraints/txg_req.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txg_req.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# macros that the bench of the whole engine needs
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# scan flops and chains are added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
