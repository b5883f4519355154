# Request partition settings

# floorplan
# The outline is the one frozen at RTL freeze, a die of 143.478 x 97.2 um.
# Its height fits the west column of the top above the lowest pin bands of
# slice 0. The shared descriptor store added cells since, so the core takes
# the die less a margin of two rows (0.54 um), 2,637 sites by 356 rows,
# rather than four, to hold the utilization within its bound.
set core_sites 2637
set core_rows 356
set core_margin 0.54
set routing_layers {M2 M6}
set clock_layers {M4 M6}

# macros, by the core edge each offset counts from
# The address table stands in two stacks of two whose pin edges face a shared
# channel, and the descriptor store backs onto the east stack with its pins
# towards the logic in the east. Stacked SRAMs keep 2.16 um apart (eight rows,
# 45 M4 tracks), since a top pin of the lower one otherwise shorts to the
# supply stripe at the bottom of the one above.
set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_halo 2.0
set macro_orientations {R0 MY}
set macro_places {
  {fakeram_256x128 west 79.58 north  2.70 MY}
  {fakeram_256x64  west 24.54 north  2.70 MY}
  {fakeram_256x64  west 24.54 north 46.86 MY}
  {fakeram_256x64  west 62.86 north  2.70 R0}
  {fakeram_256x64  west 62.86 north 46.86 R0}
}

# pins in die coordinates
set pin_slot_layers {}
set pin_bands {}
set pin_spots {
  {core_clk south 36.0}
}
set pin_regions {
  {west  10.0  80.0 {d2h_*}}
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


# clock tree
# SLVT like the slices' and the top's trees, so that a balance struck at SS
# holds at FF too.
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
set route_overflow_limit 0
