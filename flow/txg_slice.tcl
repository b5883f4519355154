# Reassembly slice settings

# floorplan
set core_sites 4604
set core_rows 614
set core_margin 1.08
set routing_layers {M2 M6}
set clock_layers {M4 M6}

# macros, by the core edge each offset counts from
# The read multiplexer joins banks 0 and 1 first, and banks 2 and 3, so
# banks 0 and 1 face the west pin channel, one above the other, and banks 2
# and 3 the east one. Each first stage then sits in the central band at its
# channel, and the last stage between them, where the framer is. With banks
# 0 and 1 in one row on two channels, the first stage went to the foot of a
# channel and took the other bank's data across the south row, which
# overflowed the pin edges there. The low halves stand back to back in the
# middle and abut exactly, because the router found violations in a gap
# narrower than the spacing rule. Each row stands 2.16 um (eight rows, 45 M4
# tracks) off the core edge, which the halo leaves without cell rows.
set macro_masters {fakeram7_64x256}
set macro_halo 2.0
set macro_orientations {R0 MY}
set macro_places {
  {fakeram7_64x256 west  10.00 south 2.16 MY}
  {fakeram7_64x256 west  91.05 south 2.16 R0}
  {fakeram7_64x256 west  10.00 north 2.16 MY}
  {fakeram7_64x256 west  91.05 north 2.16 R0}
  {fakeram7_64x256 west 205.35 south 2.16 R0}
  {fakeram7_64x256 west 124.30 south 2.16 MY}
  {fakeram7_64x256 west 205.35 north 2.16 R0}
  {fakeram7_64x256 west 124.30 north 2.16 MY}
}

# pin channel ends
# The write buffer settled at the foot of the west pin channel, and its data
# from the input register at the west edge crossed the south row on M6
# beside the feedthrough, which overflowed at the pin edges. Soft blockages
# keep the foot and the head of each channel for the wires to the SRAM pins.
set channel_blockages {
  {45.3   0.0  89.0  26.0}
  {45.3 139.8  89.0 165.78}
  {159.6  0.0 203.3  26.0}
  {159.6 139.8 203.3 165.78}
}

# pins in die coordinates
# The wide buses take 64 um of the west and east edges from 14.4 um up, on
# every second M4 and every second M6 track. Each feedthrough bit leaves at
# the layer and height where its partner enters, since the two bands of an
# edge take alternate slots, so the feedthrough runs straight across. Over
# the south row it has M6 alone, and a band from the row's foot overflowed
# where it met the other traffic at the pin edge of the low halves, so the
# bands start 14.4 um up and about 45% of the feedthrough crosses in the
# central band. The request partition sits in the top above these bands.
set pin_slot_layers {{M4 2} {M6 2}}
set pin_bands {
  {west 14.4 0 2 {h2d_valid h2d_data h2d_slot}}
  {east 14.4 0 2 {thru_out_fwd}}
  {west 14.4 1 2 {thru_in_fwd thru_out_back}}
  {east 14.4 1 2 {tx_tvalid tx_tdata tx_tkeep tx_tlast tx_tdest tx_complete tx_tready tx_incomplete_ok thru_in_back}}
}
set pin_spots {
  {core_clk west 84.0 M6}
}
set pin_regions {
  {south 50.0 85.0 {alloc_* free_* cfg_* scan_* core_rst_n}}
}

# taps and power grid
set tap_distance 25
set grid_pin_layer M6
# The M5 straps of the two nets stand 2.7 um apart rather than side by side.
# Side by side, every 102.6 um a pair and both its via stacks down to M2 fell
# into one gcell column, and the one at x 98.3 um, where the west half's
# traffic enters the central band, overflowed over its whole height.
set grid_straps {
  {M5 0.12 2.58 5.4 0.300}
  {M6 0.288 0.096 10.8 0.513}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
set macro_connects {{M4 M5} {M5 M6}}


# clock tree
# The slice's tree is of SLVT cells, since the flat insertion from the top's
# clock pin to the farthest slice's registers is bound by 595 ps.
set clock_flavor SL

# scan
set scan_max_flops 1100
set scan_exclude {}
set scan_no_tail {}
set scan_bucket 5.0

# placement
set place_density 0.55
set write_views 1

# routing
# The global route leaves single tracks over in about 16 gcells of the
# central band, spread and never two over in one gcell, which the placement,
# the grid and the channel blockages did not remove. The detailed router
# clears them, so the slice goes on to it with up to 30 such gcells. The
# scheduler that chooses again every cycle (runs/003) placed to 24, all one
# track over.
set route_overflow_limit 30
