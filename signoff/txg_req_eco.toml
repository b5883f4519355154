# Request partition: 1.0 GHz timing ECO
# The round's own list of moved start cells is written by the ECO itself.
include = ["signoff/txg_req.limits.toml", "build/txg_req/eco/frozen.toml"]
design = "designs/txg_req_eco.json"

[files]
synth = "build/txg_req/synth/txg_req.v"
def = "build/txg_req/eco/txg_req.def"
gds = "build/txg_req/eco/txg_req.gds"

# the routed base's netlist, signed off at 960 MHz
# The round changes nothing here: its DEF equals the base's byte for byte
# (eco/eco.tcl writes that comparison into the round's record), and the check
# refuses a start that is the final layout itself. The netlist start keeps the
# logical items, the clock tree and the ports.
[frozen]
start = "build/txg_req/final/txg_req.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the timing ECO may only size, swap Vt, buffer and shift cells by under 5 um; at the request partition it changed nothing"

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

# The functional constraints fall back to 960 MHz unless given the period.
[[mode]]
name = "func"
sdc = ["constraints/txg_req.func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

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

# reserved descriptor bits
[[allow]]
what = "unread_input"
names = ["desc_data[46]", "desc_data[47]", "desc_data[70]", "desc_data[71]", "desc_data[73]", "desc_data[74]", "desc_data[75]", "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "reserved bits of the descriptor, which the interface specification says are ignored"

# scan flops and chains are added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# full line rate in the workload's steady-state window: no idle cycle
[[goal]]
figure = "bench_stream_idle_cycles"
max = 0

# the revision's own targets: a round that falls back to 960 MHz fails
[[goal]]
figure = "period_ns"
max = 1.0

[[goal]]
figure = "bench_stream_gbps"
min = 64
