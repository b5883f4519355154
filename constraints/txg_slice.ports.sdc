# Reassembly slice ports and derates

source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The line store SRAMs have a typical view only, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

set outside [at_mean_arrival core_clk]

# Reset
# The top's reset tree ends in a register in the middle channel beside this
# pin. Its clock to output and 50 um of wire fit in 30%.
set_input_delay {*}$outside -max [expr {0.30 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# Feedthrough
# A path through the feedthrough crosses three owners in one cycle. Forward,
# on a west slice it runs from the top's H2D register (clock to output and
# about 200 um up the west channel) through this slice to the east slice's
# H2D input register, and on an east slice from the west slice's stream skid
# through this slice to the stream buffers in the east strip. The launch gets
# 30% and the capture, a register at the far pins, 25%, which leaves 45% less
# the setup uncertainty for the 231 um of buffered wire. The two wires back
# carry the arbiter's ready and early-start flag from flip-flops in the east
# strip, 15% away, to the west slice's skid, which keeps 35% for the clock
# gates of its 1,160 flip-flops, and to its scheduler's flag register.
set_input_delay {*}$outside -max [expr {0.30 * $core_period}] [get_ports thru_in_fwd*]
set_input_delay {*}$outside -min 0.0 [get_ports thru_in_fwd*]
set_output_delay {*}$outside -max [expr {0.25 * $core_period}] [get_ports thru_out_fwd*]
set_output_delay {*}$outside -min 0.0 [get_ports thru_out_fwd*]
set_input_delay {*}$outside -max [expr {0.15 * $core_period}] [get_ports thru_in_back*]
set_input_delay {*}$outside -min 0.0 [get_ports thru_in_back*]
set_output_delay {*}$outside -max [expr {0.35 * $core_period}] [get_ports thru_out_back*]
set_output_delay {*}$outside -min 0.0 [get_ports thru_out_back*]

# H2D data
# An east slice takes its bus from the west slice's feedthrough, so the 30%
# of the launch and the 45% of the feedthrough are gone. The input register
# right at these pins keeps 25%.
set h2d_inputs [get_ports {h2d_valid h2d_slot* h2d_data*}]
set_input_delay {*}$outside -max [expr {0.75 * $core_period}] $h2d_inputs
set_input_delay {*}$outside -min 0.0 $h2d_inputs

# Stream
# A west slice's stream enters the east slice's feedthrough, which counts 30%
# for it, so the skid's flip-flops keep 30% to these pins. Its ready and
# early-start flag come back through the east slice after 15% and 50%, and
# the skid and the flag register keep 35%. An east slice's stream and ready
# travel only about 20 um to and from the east strip.
set stream_outputs [get_ports {tx_tvalid tx_tdata* tx_tkeep* tx_tlast tx_tdest* tx_complete}]
set_input_delay {*}$outside -max [expr {0.65 * $core_period}] [get_ports {tx_tready tx_incomplete_ok}]
set_input_delay {*}$outside -min 0.0 [get_ports {tx_tready tx_incomplete_ok}]
set_output_delay {*}$outside -max [expr {0.70 * $core_period}] $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# Allocation and release
# Records and releases travel between flip-flops of the request partition in
# the west column and the farthest slice, about 450 um along the middle
# channel. The sender keeps 25% to its pin, the wire takes 35% and the
# receiver keeps 40%.
set alloc_inputs [get_ports alloc_*]
set free_outputs [get_ports free_*]
set_input_delay {*}$outside -max [expr {0.60 * $core_period}] $alloc_inputs
set_input_delay {*}$outside -min 0.0 $alloc_inputs
set_output_delay {*}$outside -max [expr {0.75 * $core_period}] $free_outputs
set_output_delay {*}$outside -min 0.0 $free_outputs

# Status
# The stray counter lives in the top's register file in the southwest region,
# as far away as the request partition.
set_output_delay {*}$outside -max [expr {0.75 * $core_period}] [get_ports cfg_stray]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_stray]

# Scan chains
# The top brings each chain straight to its own port on the south edge. A
# chain's tail can lie anywhere in the slice, and the north slices' chains
# cross about 250 um of the top, so the outputs leave 40% to the top.
set_input_delay {*}$outside -max [expr {0.30 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
