# Top level settings

# floorplan
set core_sites 11624
set core_rows 1340
set core_margin 1.08
set routing_layers {M2 M7}
set clock_layers {M4 M7}

# partitions, lower-left corner in core coordinates
# The request partition fills the west column above the southwest region, and
# the slices form a 2x2 grid with 12 um channels, slices 0 and 1 on top.
set macro_masters {txg_req txg_slice}
set block_views {
  txg_req build/txg_req/place
  txg_slice build/txg_slice/place
}
set macro_halo 2.0
set macro_orientations {R0}
set macro_places {
  {txg_req     0.000 131.49 R0}
  {txg_slice  84.144 190.74 R0}
  {txg_slice 346.920 190.74 R0}
  {txg_slice  84.144  10.80 R0}
  {txg_slice 346.920  10.80 R0}
}

# pins in die coordinates
set pin_bands {}
set pin_spots {
  {core_clk south 6.0}
}
set pin_regions {
  {west   8.0 126.0 {h2d_*}}
  {west 150.0 290.0 {d2h_*}}
  {south 12.0 420.0 {desc_* apb_* scan_* test_mode core_rst_n}}
  {east  12.0 355.0 {tx_*}}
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

# scan
# The reset synchronizers keep their asynchronous flops, and no chain ends on
# the first stage of a crossing.
set scan_max_flops 1100
set scan_exclude {*u_reset.u_*_sync.stages*}
set scan_no_tail {*_sync.first_stage*}
set scan_bucket 5.0

# placement
set place_density 0.55
set write_views 0
