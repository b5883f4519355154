# Request partition settings

# floorplan
set core_sites 1296
set core_rows 845
set core_margin 1.08
set routing_layers {M2 M6}
set clock_layers {M4 M6}

# macros, lower-left corner in core coordinates
set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_halo 2.0
set macro_orientations {R0 MY}
set macro_places {
  {fakeram_256x128  0.000 144.15 MY}
  {fakeram_256x64  53.264 186.15 R0}
  {fakeram_256x64  53.264 144.15 R0}
  {fakeram_256x64  53.264 102.15 R0}
  {fakeram_256x64  53.264  60.15 R0}
}

# pins in die coordinates
set pin_bands {}
set pin_spots {
  {core_clk south 36.0}
}
set pin_regions {
  {west  20.0 150.0 {d2h_*}}
  {east   4.0  56.0 {alloc_* free_* rty_*}}
  {south  4.0  68.0 {desc_* cfg_* scan_* core_rst_n}}
}

# taps and power grid
set tap_distance 25
set grid_pin_layer M6
set grid_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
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
