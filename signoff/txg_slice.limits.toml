# Reassembly slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

# core clock, functional at 960 MHz and scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.041667
uncertainty_ns = [0.008, 0.03125]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 4.0

# outline at RTL freeze: die 250.776 x 167.94 um, 52% utilization
[[goal]]
figure = "die_area_um2"
max = 42115.4
