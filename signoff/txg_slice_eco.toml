# Reassembly slice: 1.0 GHz timing ECO
# The round's own list of moved start cells is written by the ECO itself.
include = ["signoff/txg_slice.limits.toml", "build/txg_slice/eco/frozen.toml"]
design = "designs/txg_slice_eco.json"

[files]
synth = "build/txg_slice/synth/txg_slice.v"
def = "build/txg_slice/eco/txg_slice.def"
gds = "build/txg_slice/eco/txg_slice.gds"

# the routed base's netlist, signed off at 960 MHz
# The round changes nothing here: its DEF equals the base's byte for byte
# (the round's record gives layout_equal_to_base), and the check refuses a
# start that is the final layout itself. The netlist start keeps the logical
# items, the clock tree and the ports.
[frozen]
start = "build/txg_slice/final/txg_slice.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the timing ECO may only size, swap Vt, buffer and shift cells by under 5 um; at the slice it changed nothing"

# port budgets, derived from the top floorplan in the plan
# every other port, scan and reset included
[[timing.port]]
name = "*"
input_pct = [0, 15]
output_pct = [0, 25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
# H2D bus from the top's register at the west edge, up to a slice away
[[timing.port]]
name = "h2d_*"
modes = ["func"]
input_pct = [0, 75]
# allocation records from the request partition
[[timing.port]]
name = "alloc_*"
modes = ["func"]
input_pct = [0, 60]
# stream to the east strip; tx_tready and tx_incomplete_ok come back from top flops
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 70]
# feedthrough, launched by the neighbour's or the top's register
[[timing.port]]
name = "thru_in_fwd*"
modes = ["func"]
input_pct = [0, 30]
# ready wire back to the west slice
[[timing.port]]
name = "thru_out_back*"
modes = ["func"]
output_pct = [0, 35]
# slot releases to the request partition
[[timing.port]]
name = "free_*"
modes = ["func"]
output_pct = [0, 75]
# event pulse to the register file
[[timing.port]]
name = "cfg_stray"
modes = ["func"]
output_pct = [0, 75]
# reset from the top's registered tree
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_pct = [0, 30]

# The functional constraints fall back to 960 MHz unless given the period.
[[mode]]
name = "func"
sdc = ["constraints/txg_slice.func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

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
