# Transmit gather engine ports, crossings and derates

source /opt/signoff/sdc.tcl

# Drivers and loads
# The transmit pipeline is distant, so the stream outputs see 10 fF.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_load 10.0 [get_ports {tx_tvalid tx_tdata* tx_tkeep* tx_tlast tx_tdest*}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# H2D data and D2H request
# The link controller is adjacent: 40% of the period outside.
set link_inputs [get_ports {h2d_* d2h_crd_rtn}]
set link_outputs [get_ports {d2h_valid d2h_addr* d2h_tag*}]
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# Descriptors
set desc_inputs [get_ports {desc_valid desc_data*}]
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] $desc_inputs
set_input_delay {*}$outside -min 0.0 $desc_inputs
set_output_delay {*}$outside -max [expr {0.45 * $core_period}] [get_ports desc_ready]
set_output_delay {*}$outside -min 0.0 [get_ports desc_ready]

# Stream
# The transmit pipeline is distant: 50% of the period outside.
set stream_outputs [get_ports {tx_tvalid tx_tdata* tx_tkeep* tx_tlast tx_tdest*}]
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] [get_ports tx_tready]
set_input_delay {*}$outside -min 0.0 [get_ports tx_tready]
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max [expr {0.40 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max [expr {0.40 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan chains
# The top brings each chain to its own port on the south edge, so 30% each
# way is plenty. Chain 0 holds the APB side's flip-flops and shifts on
# apb_clk, every other chain on core_clk.
set scan_inputs {}
set scan_outputs {}
for {set chain 1} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max [expr {0.30 * $core_period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.30 * $core_period}] $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
set apb_scan_input [get_ports {scan_in[0]}]
set apb_scan_output [get_ports {scan_out[0]}]
set_input_delay {*}$apb_outside -max [expr {0.30 * $apb_period}] $apb_scan_input
set_input_delay {*}$apb_outside -min 0.0 $apb_scan_input
set_output_delay {*}$apb_outside -max [expr {0.30 * $apb_period}] $apb_scan_output
set_output_delay {*}$apb_outside -min 0.0 $apb_scan_output

# APB crossing
# The request and the acknowledge pass two-flop synchronizers, while the
# address, write data and read data are held by the handshake and read only
# after the synchronized edge, two cycles of the receiving clock later. A bound
# of 1 ns on every path between the clocks keeps the held words ahead of it.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] 1000.0
# Same bound for the acknowledge and the read data back to the APB side.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] 1000.0
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Same for the way back.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
