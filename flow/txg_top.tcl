# Top level settings

# floorplan
# The die is 2:1 at 740.9 x 370.4 um. Its height holds two slices, the
# channel between them and a strip along the south edge, and leaves the
# request partition its 97.2 um above the pin bands of slice 0.
set core_sites 13680
set core_rows 1364
set core_margin 1.08
set routing_layers {M2 M7}
set clock_layers {M4 M7}

# partitions
set macro_masters {txg_req txg_slice}
set block_views {
  txg_req build/txg_req/views
  txg_slice build/txg_slice/views
}
set macro_halo 2.0
set macro_orientations {R0}
set macro_places {}
set channel_width 12.0
set slice_rise 10.8
set east_strip_gap 2.0
# The request partition stands 2.16 um off the west core edge, since its
# D2H pins could not be reached on M6 in the margin alone.
set req_inset 2.16
set east_stage_from 120.0
set east_stage_to 215.0

# The partitions are laid out from the sizes of their views. The slices form
# a 2x2 grid, slices 0 and 1 on top, and the request partition fills the
# west column at the top, above the pin bands of slice 0. Each origin goes
# on the block pitch, rounded towards its west or south neighbour, so that no
# channel exceeds 12 um. The east strip right of the grid takes the arbiter,
# the stream buffers, the output stage and the east reset synchronizer.
proc block_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

proc floor_to {value pitch} {
  return [expr {$pitch * floor($value / $pitch + 1e-6)}]
}

proc arrange_macros {} {
  lassign [block_size txg_req] req_width req_height
  lassign [block_size txg_slice] slice_width slice_height
  set channel $::channel_width

  set req_x [expr {$::m5_pitch * ceil(($::core_x0 + $::req_inset) / $::m5_pitch - 1e-6)}]
  set req_y [floor_to [expr {$::core_y1 - $req_height}] $::block_pitch_y]
  set west_x [floor_to [expr {$req_x + $req_width + $channel}] $::m5_pitch]
  set east_x [floor_to [expr {$west_x + $slice_width + $channel}] $::m5_pitch]
  set south_y [floor_to [expr {$::core_y0 + $::slice_rise}] $::block_pitch_y]
  set north_y [floor_to [expr {$south_y + $slice_height + $channel}] $::block_pitch_y]
  if {$north_y + $slice_height > $::core_y1 + 1e-6 || $east_x + $slice_width > $::core_x1 + 1e-6} {
    error "floorplan: the slices do not fit the core"
  }

  # The stream buffers of slices 0 and 1 stand in the east strip beside the
  # pin bands of slice 1, those of slices 2 and 3 beside the bands of slice 3,
  # and the output stage between them, level with the stream pins, with the
  # line stock and the arbiter's refill state. Left free, the stock and the
  # refill state sat at the mouths of the middle channel and the top's tree
  # rose to 591 ps, over the flat insertion limit. Spread
  # over the strip, the buffers' inputs ran its whole height and overflowed
  # it and the M7 over the east slices.
  set strip_x [expr {$east_x + $slice_width + $::east_strip_gap - $::core_x0}]
  set strip_x1 [expr {$::core_x1 - $::core_x0}]
  set low_top [expr {$south_y + $::east_stage_from - $::core_y0}]
  set high_bottom [expr {$south_y + $::east_stage_to - $::core_y0}]
  set ::placement_regions [list \
    [list east_buffers_south [list $strip_x 0.0 $strip_x1 $low_top] \
      {u_arbiter.g_buffer?\\\[2* u_arbiter.g_buffer?\\\[3*}] \
    [list east_output [list $strip_x $low_top $strip_x1 $high_bottom] \
      {u_arbiter.busy* u_arbiter.mux_select* u_arbiter.previous* u_arbiter.select* u_arbiter.refill*
       u_arbiter.loaded* u_arbiter.reserve_met* u_stock.* u_tx_out.* u_reset.u_east_sync.* u_reset.east_port_rst_n*}] \
    [list east_buffers_north [list $strip_x $high_bottom $strip_x1 [expr {$::core_y1 - $::core_y0}]] \
      {u_arbiter.g_buffer?\\\[0* u_arbiter.g_buffer?\\\[1*}]]
  puts [format "floorplan: west column %.3f um, channels %.3f and %.3f um across, %.3f um up, east strip %.3f um" \
    $req_width [expr {$west_x - $req_x - $req_width}] [expr {$east_x - $west_x - $slice_width}] \
    [expr {$north_y - $south_y - $slice_height}] [expr {$strip_x1 - $strip_x}]]

  set places {}
  lappend places [list txg_req west [expr {$req_x - $::core_x0}] south [expr {$req_y - $::core_y0}] R0]
  foreach x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] {
    lappend places [list txg_slice west [expr {$x - $::core_x0}] south [expr {$y - $::core_y0}] R0]
  }
  return $places
}

# pins in die coordinates
set pin_slot_layers {}
set pin_bands {}
# The reset pin stands at the foot of the east strip. Its bounded path runs
# through the east synchronizer to every register of the output stage, the
# longest of the reset's ways.
set pin_spots {
  {core_clk south 6.0}
  {core_rst_n south 664.0}
}
set pin_regions {
  {west   8.0 126.0 {h2d_*}}
  {west 278.0 364.0 {d2h_*}}
  {south 12.0 420.0 {desc_* apb_* scan_* test_mode}}
  {east 136.0 226.0 {tx_*}}
}

# taps and power grid
# The top joins the partitions' M6 straps with M7 straps. The M6 to M7 cuts
# are spread to 78 nm, since the grid's default array breaks the via spacing rule.
set tap_distance 25
set grid_pin_layer M7
set grid_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 10.8 0.513}
  {M7 0.544 0.192 10.8 2.000}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 -cut_pitch {0.078 0.078}}}
set macro_connects {{M6 M7 -cut_pitch {0.078 0.078}}}


# clock tree
# The top's tree and trunk are of SLVT cells, the fastest the kit has, since
# the farthest partition's branch runs about 690 um from the corner.
set clock_flavor SL

# scan
# The reset synchronizers keep their asynchronous flops, and no chain ends on
# the first stage of a crossing.
set scan_max_flops 1100
set scan_exclude {*u_reset.u_*_sync.stages*}
set scan_no_tail {*_sync.first_stage*}
set scan_bucket 5.0

# channel blockages, in core coordinates
# The stream output's logic spilled from the east strip into the mouth of the
# middle channel, and the wires that cross there overflowed. The channels
# keep only the trunk and repair buffers.
set channel_blockages {
  {145.0  178.57 672.5  190.54}
  {407.76  10.63 419.74 358.48}
}

# clock trunk
# The trunk runs from the clock pin at the southwest corner through the west
# column and the channels, so that no buffer stands on a partition, with a
# repeater every 100 um at most. The branch points are in die coordinates:
# one in the west column, one where the west and the middle channels cross.
# Inverters make the hops, as they are about 8% faster than buffers over
# the same length at SS, and a buffer ends a branch where the edge must be
# turned back. Each partition's branch ends beside its clock pin, and the early branches
# and the top's own register tree are padded, so that the registers of the
# top and of the partitions are clocked together. Every cell of the trunk,
# the pads and the trees is SLVT, so that the balance is struck with cells
# that speed up alike from SS to FF.
set clock_trunk {
  {west    port    100.0  185.64}
  {channel west    152.08 185.64}
  {centre  channel 414.83 185.64}
}
set trunk_sinks {
  u_req    west
  u_slice0 channel
  u_slice2 channel
  u_slice1 centre
  u_slice3 centre
}
set trunk_step 100.0
set trunk_root_buffer BUFx24_ASAP7_75t_SL
set trunk_inverter INVx13_ASAP7_75t_SL
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_pad_buffer BUFx6f_ASAP7_75t_SL
set trunk_pin_gap 2.0
set trunk_tolerance_ps 8
set trunk_pad_limit 20

# placement
set place_density 0.55
set write_views 0

# The scan outputs of u_slice0 meet their ports on the die's south edge
# straight below, across u_slice2, where no buffer can stand. Repair leaves
# the nets at these pins alone, so that they cross u_slice2 on M7 (about
# 190 um) instead of running round it through the west channel.
set unbuffered_pins {u_slice0/scan_out[*]}

# routing
set route_overflow_limit 0
# The global routes' estimate put the top's register tree about 45 ps later
# against the partitions' pins than the extraction did, so hold repair on
# it buffered every slice stream output into the arbiter (8,087 hold cells
# on c4b7407). Hold is repaired on the extracted routes instead.
set global_route_hold 0
set post_route_hold_margin_ps 5.0
