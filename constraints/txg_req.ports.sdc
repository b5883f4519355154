# Request partition ports and derates

source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The descriptor store and address table SRAMs have a typical view only, so
# they take 10%.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

set outside [at_mean_arrival core_clk]

# Reset
# The top's reset tree ends in a register beside this pin. Its clock to output
# and 50 um of wire fit in 30%.
set_input_delay {*}$outside -max [expr {0.30 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# D2H request
# These pins face the top's west edge, 20 um from its ports, so the top's 40%
# budget and 5% of wire lie outside. The credit return comes straight from
# its port and is registered here first.
set d2h_outputs [get_ports {d2h_valid d2h_addr* d2h_tag*}]
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] [get_ports d2h_crd_rtn]
set_input_delay {*}$outside -min 0.0 [get_ports d2h_crd_rtn]
set_output_delay {*}$outside -max [expr {0.45 * $core_period}] $d2h_outputs
set_output_delay {*}$outside -min 0.0 $d2h_outputs

# Descriptors, retries and configuration
# The top's descriptor skid stage, H2D register and register file lie in the
# southwest region right below this partition. Their flip-flops reach these
# inputs within 30%, and the skid's pop logic needs 40% after desc_ready.
set near_inputs [get_ports {desc_valid desc_data* rty_* cfg_enable cfg_engine*}]
set near_outputs [get_ports {desc_ready cfg_idle cfg_credits* cfg_drop_* cfg_retry}]
set_input_delay {*}$outside -max [expr {0.30 * $core_period}] $near_inputs
set_input_delay {*}$outside -min 0.0 $near_inputs
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $near_outputs
set_output_delay {*}$outside -min 0.0 $near_outputs

# Allocation and release
# Records and releases travel between flip-flops here and in the farthest
# slice, about 450 um along the middle channel. The sender keeps 25% to its
# pin, the wire takes 35% and the receiver keeps 40%.
set alloc_outputs [get_ports alloc_*]
set free_inputs [get_ports free_*]
set_output_delay {*}$outside -max [expr {0.75 * $core_period}] $alloc_outputs
set_output_delay {*}$outside -min 0.0 $alloc_outputs
set_input_delay {*}$outside -max [expr {0.60 * $core_period}] $free_inputs
set_input_delay {*}$outside -min 0.0 $free_inputs

# Scan chains
# Chain heads and tails sit near the control edge, and the top brings each
# chain straight to its own port, so 30% each way is plenty.
set_input_delay {*}$outside -max [expr {0.30 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.30 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
