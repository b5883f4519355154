# Floorplan

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# read the netlist
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
bar_cells

# size die and core
set site ""
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_x0 $core_margin
set core_y0 $core_margin
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# put a macro edge on a track pitch, keeping the macro inside the core
proc snap_into {value size low high pitch} {
  set value [expr {$pitch * floor($value / $pitch + 1e-6)}]
  if {$value + $size > $high} {
    set value [expr {$pitch * floor(($high - $size) / $pitch)}]
  }
  if {$value < $low} {
    set value [expr {$pitch * ceil($low / $pitch - 1e-6)}]
  }
  return $value
}

# place macros by master, each master's instances in name order
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] [$inst getName]
  }
}
set places {}
foreach place $macro_places {
  dict lappend places [lindex $place 0] [lrange $place 1 end]
}

# Macro and block pins sit on the M4 and M5 track pitch from their origin, so the origin goes on it too.
set m4_pitch [ord::dbu_to_microns [[$tech findLayer M4] getPitchY]]
set m5_pitch [ord::dbu_to_microns [[$tech findLayer M5] getPitchX]]
foreach master [lsort -unique [concat [dict keys $macros] [dict keys $places]]] {
  set names [expr {[dict exists $macros $master] ? [lsort -dictionary [dict get $macros $master]] : {}}]
  set spots [expr {[dict exists $places $master] ? [dict get $places $master] : {}}]
  if {[llength $names] != [llength $spots]} {
    error "floorplan: [llength $names] instances of $master against [llength $spots] places"
  }
  set cell [[ord::get_db] findMaster $master]
  foreach name $names spot $spots {
    lassign $spot x y orientation
    set turned [expr {$orientation in {R90 R270 MXR90 MYR90}}]
    set width [ord::dbu_to_microns [expr {$turned ? [$cell getHeight] : [$cell getWidth]}]]
    set height [ord::dbu_to_microns [expr {$turned ? [$cell getWidth] : [$cell getHeight]}]]
    set x [snap_into [expr {$core_x0 + $x}] $width $core_x0 $core_x1 $m5_pitch]
    set y [snap_into [expr {$core_y0 + $y}] $height $core_y0 $core_y1 $m4_pitch]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y $orientation]
  }
}

# expand bus names into ports in bit order
proc bus_ports {names} {
  set block [ord::get_db_block]
  set ports {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend ports $name
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
        lappend bits [list $index [$bterm getName]]
      }
    }
    if {$bits eq {}} {
      error "floorplan: no port matches $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# place one pin on an edge, west and east on M4, north and south on M5 unless named
proc place_edge_pin {port edge position {layer ""}} {
  switch $edge {
    west  { set location [list 0.0 $position] }
    east  { set location [list $::die_width $position] }
    south { set location [list $position 0.0] }
    north { set location [list $position $::die_height] }
  }
  if {$layer eq ""} {
    set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# place matched pin bands, one slot per bit from the band's start
foreach band $pin_bands {
  lassign $band edge first pitch names
  set slot 0
  foreach port [bus_ports $names] {
    place_edge_pin $port $edge [expr {$first + $slot * $pitch}]
    incr slot
  }
  puts "floorplan: $slot pins on the $edge edge from $first um"
}
foreach spot $pin_spots {
  place_edge_pin {*}$spot
}

# place the remaining pins within their stretches
set ppl_edge {west left east right north top south bottom}
foreach region $pin_regions {
  lassign $region edge from to patterns
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend names [$bterm getName]
      }
    }
  }
  if {$names ne {}} {
    set_io_pin_constraint -pin_names $names -region [dict get $ppl_edge $edge]:$from-$to
  }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# cut rows around macros and insert taps
set tap_master ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP" && [string match *_R [$master getName]]
        && ($tap_master eq "" || [$master getWidth] < [$tap_master getWidth])} {
      set tap_master $master
    }
  }
}
tapcell -distance $tap_distance \
  -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $grid_connects {
  add_pdn_connect -grid core -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}

# reach the macros' supply pins from the straps above them
if {$macro_masters ne {}} {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 $macro_halo]
  foreach connect $macro_connects {
    add_pdn_connect -grid macros -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
  }
}
pdngen

# swap flops for scan flops
swap_scan_flops $scan_exclude

# report the area taken
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# save the stage
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
