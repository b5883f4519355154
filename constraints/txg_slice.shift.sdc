# Reassembly slice, scan shift

# Core clock
# Shift runs at 100 MHz with the same 3% setup margin.
set core_period 10000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 300.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# Scan enable
# Shift holds scan_en high for the whole load and unload, so every flip-flop
# takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] txg_slice.ports.sdc]
