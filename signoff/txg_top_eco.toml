# Transmit gather engine top level: 1.0 GHz timing ECO
# The round's own list of moved start cells is written by the ECO itself.
include = ["signoff/txg_top.limits.toml", "build/txg_top/eco/frozen.toml"]
design = "designs/txg_top_eco.json"

# the flat top with four slices is large
patience = 3

[files]
synth = "build/txg_top/synth/txg_top.v"
def = "build/txg_top/eco/txg_top.def"
gds = "build/txg_top/eco/txg_top.gds"

# the routed base, signed off at 960 MHz
[frozen]
start = "build/txg_top/final/txg_top.def"
keep = ["logic", "pins", "outline", "placement", "clock_tree", "ports"]
reason = "the timing ECO may only size, swap Vt, buffer and shift cells by under 5 um; the clock tree and the ports stay as built"

# scan ports, timed in shift mode at 100 MHz
[[timing.port]]
name = "scan_*"
input_pct = [0, 30]
output_pct = [0, 30]

# functional ports in scan shift, the same shares of the 10 ns shift period
[[timing.port]]
name = "h2d_*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "d2h_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# reset ports, plain clocked inputs while test_mode bypasses the synchronizers
[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_pct = [0, 30]

# The functional constraints fall back to 960 MHz unless given the period.
[[mode]]
name = "func"
sdc = ["constraints/txg_top.func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/txg_top.shift.sdc"]

# hardened partitions, from their own runs
[[macro]]
name = "txg_slice"
lef = "build/txg_slice/eco/views/txg_slice.lef"
gds = "build/txg_slice/eco/txg_slice.gds"
lib = { slow = "build/txg_slice/eco/views/txg_slice_ss.lib", typical = "build/txg_slice/eco/views/txg_slice_tt.lib", fast = "build/txg_slice/eco/views/txg_slice_ff.lib" }

[[macro]]
name = "txg_req"
lef = "build/txg_req/eco/views/txg_req.lef"
gds = "build/txg_req/eco/txg_req.gds"
lib = { slow = "build/txg_req/eco/views/txg_req_ss.lib", typical = "build/txg_req/eco/views/txg_req_tt.lib", fast = "build/txg_req/eco/views/txg_req_ff.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# register bus crossing, four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge"]
reason = "request and acknowledge levels of the APB crossing, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_data", "u_apb.request_write", "u_regs.response_data", "u_regs.response_error"]
reason = "held address, data and response, read only after the synchronized request or acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.second_stage[5]"]
reason = "the APB side watches the core reset to end accesses with PSLVERR"

# reset ports, asynchronous assertion
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "reset ports enter through asynchronous-assert, synchronous-release synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizers pass the reset ports straight through for scan"

# scan flops and chains are added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# scan-only path of the reset synchronizers
[[coverage.exclude]]
module = "txg_reset_sync"
text = ["test_mode ? rst_n : stages[1]"]
reason = "test_mode is tied to 0 in functional operation and the testbench, so the bypass arm is reached only in scan test"

# full line rate in the workload's steady-state window: no idle cycle
[[goal]]
figure = "bench_stream_idle_cycles"
max = 0

# APB inputs that the register file has no use for
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable field lies in bits 1 to 0 and a counter clears on any write, so the upper write data is not carried across the crossing; an access starts in its setup cycle and PREADY rises only in the access phase, so PENABLE adds nothing"

# the revision's own targets: a round that falls back to 960 MHz fails
[[goal]]
figure = "period_ns"
max = 1.0

[[goal]]
figure = "bench_stream_gbps"
min = 64
