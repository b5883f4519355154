# Reassembly slice settings

# floorplan
set core_sites 4604
set core_rows 614
set core_margin 1.08
set routing_layers {M2 M6}
set clock_layers {M4 M6}

# macros, lower-left corner in core coordinates
set macro_masters {fakeram7_64x256}
set macro_halo 2.0
set macro_orientations {R0 MY}
set macro_places {
  {fakeram7_64x256  29.00   0.00 R0}
  {fakeram7_64x256  62.30   0.00 MY}
  {fakeram7_64x256 152.55   0.00 R0}
  {fakeram7_64x256 185.85   0.00 MY}
  {fakeram7_64x256  29.00 118.98 R0}
  {fakeram7_64x256  62.30 118.98 MY}
  {fakeram7_64x256 152.55 118.98 R0}
  {fakeram7_64x256 185.85 118.98 MY}
}

# pins in die coordinates
# Each feedthrough bit leaves at the height where its partner enters, and the two
# bands are interleaved, so the feedthrough runs straight across the slice. The
# bands are centred on the logic band, since over the macro rows only M6 runs
# east to west.
set pin_bands {
  {west 27.800 0.192 {h2d_valid h2d_data h2d_slot}}
  {east 27.800 0.192 {thru_out_fwd}}
  {west 27.896 0.192 {thru_in_fwd thru_out_back}}
  {east 27.896 0.192 {tx_tvalid tx_tdata tx_tkeep tx_tlast tx_tdest tx_complete tx_tready thru_in_back}}
}
set pin_spots {
  {core_clk west 84.0 M6}
}
set pin_regions {
  {south 100.0 150.0 {alloc_* free_* cfg_* scan_* core_rst_n}}
}

# taps and power grid
set tap_distance 25
set grid_pin_layer M6
set grid_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 10.8 0.513}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
set macro_connects {{M4 M5} {M5 M6}}

# scan
set scan_max_flops 1100
set scan_exclude {}
set scan_no_tail {}
set scan_bucket 5.0

# placement
set place_density 0.55
set write_views 1
