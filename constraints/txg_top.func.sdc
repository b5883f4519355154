# Transmit gather engine, functional mode

# Clocks
# The flow exports CORE_PERIOD_PS=1000 to build the base for the 1.0 GHz
# revision's period. Sign-off of the base leaves it unset and times 960 MHz.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 1041.667
}
set apb_period 10000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 31.25 [get_clocks core_clk]
set_clock_uncertainty -setup 300.0 [get_clocks apb_clk]
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk apb_clk}]

# Test controls
# Functional operation holds scan_en low, which also closes the test enable of
# every clock gate.
set_case_analysis 0 [get_ports scan_en]
# test_mode low lets the reset synchronizers drive the reset tree.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] txg_top.ports.sdc]

# Reset ports
# Both resets assert asynchronously at their synchronizers and deassert
# through them, so only a bound applies.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}] 1000.0
# The synchronizers resolve the release, so the ports have no hold relation to
# either clock.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
