# Request partition, functional mode

# Core clock
# The flow exports CORE_PERIOD_PS=1000 to build the base for the 1.0 GHz
# revision's period. Sign-off of the base leaves it unset and times 960 MHz.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 1041.667
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 31.25 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# Scan enable
# Functional operation holds scan_en low, which also closes the test enable of
# every clock gate.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] txg_req.ports.sdc]
