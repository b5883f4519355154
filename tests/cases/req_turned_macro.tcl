# Request partition settings with a turned macro

set core_sites 1000
set core_rows 200
set core_margin 1.08
set routing_layers {M2 M6}
set clock_layers {M4 M6}

set macro_masters {fakeram_256x64}
set macro_halo 2.0
set macro_orientations {R0 MY}
set macro_places {
  {fakeram_256x64 12.0 30.0 R90}
}

set scan_max_flops 1100
set scan_exclude {}
set scan_no_tail {}
set scan_bucket 5.0
