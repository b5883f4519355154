# Request partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000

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
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

# outline at RTL freeze: die 143.478 x 97.2 um, 54% utilization
[[goal]]
figure = "die_area_um2"
max = 13946.1
