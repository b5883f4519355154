# Transmit gather engine, scan shift

# Clocks
# Both clocks shift at 100 MHz with the same 3% setup margin.
set core_period 10000.0
set apb_period 10000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 300.0 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk apb_clk}]

# Test controls
# Shift holds scan_en high for the whole load and unload, so every flip-flop
# takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode high drives the synchronized resets from the reset ports.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] txg_top.ports.sdc]

# Reset ports
# test_mode takes the resets straight from the ports, which the tester drives
# in step with the shift clocks.
set_input_delay {*}$outside -max [expr {0.30 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside -max [expr {0.30 * $apb_period}] [get_ports apb_rst_n]
set_input_delay {*}$apb_outside -min 0.0 [get_ports apb_rst_n]
