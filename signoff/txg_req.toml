# Request partition: implementation
include = "signoff/txg_req.limits.toml"
design = "designs/txg_req.json"

[files]
synth = "build/txg_req/synth/txg_req.v"
def = "build/txg_req/final/txg_req.def"
gds = "build/txg_req/final/txg_req.gds"

# port budgets, derived from the top floorplan in the plan
# every other port, scan and reset included
[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
# D2H request straight to the top's west ports
[[timing.port]]
name = "d2h_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
# to the top's descriptor skid
[[timing.port]]
name = "desc_ready"
modes = ["func"]
output_pct = [0, 40]
# status to the register file
[[timing.port]]
name = "cfg_*"
modes = ["func"]
output_pct = [0, 40]
# allocation records to the slices, up to the east column
[[timing.port]]
name = "alloc_*"
modes = ["func"]
output_pct = [0, 75]
# slot releases from the slices
[[timing.port]]
name = "free_*"
modes = ["func"]
input_pct = [0, 60]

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
