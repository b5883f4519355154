# Transmit gather engine top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 22000

# crossings and asynchronous inputs
[timing]
max_delay_ns = 1.0

# clocks, functional at 960 MHz and scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.041667
uncertainty_ns = [0.008, 0.03125]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# link controller, adjacent
[[timing.port]]
name = "h2d_*"
modes = ["func"]
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "d2h_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# descriptor source
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# transmit pipeline, distant
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# register bus, 4 ns of 10 ns
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# every other port, clocks and test ports included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# sustained throughput of the workload run, 61 GB/s at 960 MHz
[[goal]]
figure = "bench_stream_gbps"
min = 61.0

# outline at RTL freeze: die 740.88 x 370.44 um, about 2:1
[[goal]]
figure = "die_area_um2"
max = 274451.6
