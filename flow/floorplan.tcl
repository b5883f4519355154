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

# A level with a utilization target takes its core area from the netlist: the
# synthesized cell area, grown by scan, the clock tree and repair, plus the
# macros. The height is given and the width follows.
if {[info exists core_utilization]} {
  set netlist_cells 0.0
  set netlist_macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set netlist_macros [expr {$netlist_macros + $area}]
    } else {
      set netlist_cells [expr {$netlist_cells + $area}]
    }
  }
  set core_area [expr {($netlist_cells * $cell_growth + $netlist_macros) / $core_utilization}]
  set core_rows [expr {int(round($core_height / $row_height))}]
  set core_sites [expr {int(ceil($core_area / ($core_rows * $row_height) / $site_width))}]
  puts [format "floorplan: netlist cells %.0f um2 grown by %.2f, macros %.0f um2, core %.0f um2 at %.0f%%" \
    $netlist_cells $cell_growth $netlist_macros $core_area [expr {100.0 * $core_utilization}]]
}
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

# put a macro edge on a pitch, keeping the macro inside the core
proc snap_into {value size low high pitch} {
  set value [expr {$pitch * floor($value / $pitch + 1e-6)}]
  if {$value + $size > $high + 1e-6} {
    set value [expr {$pitch * floor(($high - $size) / $pitch + 1e-6)}]
  }
  if {$value < $low - 1e-6} {
    set value [expr {$pitch * ceil($low / $pitch - 1e-6)}]
  }
  return $value
}

set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

# place macros by master, each master's instances in name order
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] [$inst getName]
  }
}

# SRAM pins are M4 stripes, so only an SRAM's height goes on the M4 pitch and
# paired SRAMs can abut exactly. A hardened block has pins on M4 to M6 laid
# on its own tracks from its origin, so its origin goes on the M5 pitch
# across and on the common M4 and M6 pitch up.
set m4_pitch [ord::dbu_to_microns [[$tech findLayer M4] getPitchY]]
set m5_pitch [ord::dbu_to_microns [[$tech findLayer M5] getPitchX]]
set m6_pitch [ord::dbu_to_microns [[$tech findLayer M6] getPitchY]]
set step_a [ord::microns_to_dbu $m4_pitch]
set step_b [ord::microns_to_dbu $m6_pitch]
set block_pitch_y $step_a
while {$block_pitch_y % $step_b != 0} {
  incr block_pitch_y $step_a
}
set block_pitch_y [ord::dbu_to_microns $block_pitch_y]

# arrange the macros from the level's own sizes, where its settings say how
if {[info procs arrange_macros] ne ""} {
  set macro_places [arrange_macros]
}
set places {}
foreach place $macro_places {
  dict lappend places [lindex $place 0] [lrange $place 1 end]
}
foreach master [lsort -unique [concat [dict keys $macros] [dict keys $places]]] {
  set names [expr {[dict exists $macros $master] ? [lsort -dictionary [dict get $macros $master]] : {}}]
  set spots [expr {[dict exists $places $master] ? [dict get $places $master] : {}}]
  if {[llength $names] != [llength $spots]} {
    error "floorplan: [llength $names] instances of $master against [llength $spots] places"
  }
  set cell [[ord::get_db] findMaster $master]
  set hardened [dict exists $block_views $master]
  foreach name $names spot $spots {
    lassign $spot x_edge x_offset y_edge y_offset orientation
    set turned [expr {$orientation in {R90 R270 MXR90 MYR90}}]
    set width [ord::dbu_to_microns [expr {$turned ? [$cell getHeight] : [$cell getWidth]}]]
    set height [ord::dbu_to_microns [expr {$turned ? [$cell getWidth] : [$cell getHeight]}]]
    set x [expr {$x_edge eq "west" ? $core_x0 + $x_offset : $core_x1 - $x_offset - $width}]
    set y [expr {$y_edge eq "south" ? $core_y0 + $y_offset : $core_y1 - $y_offset - $height}]
    if {$hardened} {
      set x [snap_into $x $width $core_x0 $core_x1 $m5_pitch]
      set y [snap_into $y $height $core_y0 $core_y1 $block_pitch_y]
    } else {
      set y [snap_into $y $height $core_y0 $core_y1 $m4_pitch]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y $orientation]
  }
}

# keep the placer out of the outer ends of the SRAM pin channels
if {[info exists channel_blockages]} {
  foreach box $channel_blockages {
    lassign $box x0 y0 x1 y1
    create_blockage -soft -region [list [expr {$core_x0 + $x0}] [expr {$core_y0 + $y0}] \
      [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}]]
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

# list the pin slots up an edge from a height, on every few tracks of some layers
# The slots of all layers are merged by height, so that matched bands on two
# edges take the same layer and height bit for bit.
proc edge_slots {start count} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set slots {}
  foreach spec $::pin_slot_layers {
    lassign $spec layer_name step
    set layer [$tech findLayer $layer_name]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set index 0
    foreach track $tracks {
      set y [ord::dbu_to_microns $track]
      if {$y >= $start - 1e-6} {
        if {$index % $step == 0} {
          lappend slots [list $y $layer_name]
        }
        incr index
      }
    }
  }
  set slots [lsort -real -index 0 $slots]
  if {[llength $slots] < $count} {
    error "floorplan: the edge holds [llength $slots] pin slots above $start um, $count are asked for"
  }
  return [lrange $slots 0 [expr {$count - 1}]]
}

# place matched pin bands, a band taking every few slots from its first
foreach band $pin_bands {
  lassign $band edge start first step names
  set ports [bus_ports $names]
  set slots [edge_slots $start [expr {$first + $step * [llength $ports]}]]
  set slot $first
  foreach port $ports {
    lassign [lindex $slots $slot] position layer
    place_edge_pin $port $edge $position $layer
    incr slot $step
  }
  puts [format "floorplan: %d pins on the %s edge from %.3f to %.3f um" \
    [llength $ports] $edge [lindex $slots $first 0] [lindex $slots [expr {$slot - $step}] 0]]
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

# keep groups of cells in regions of the core
# This follows the swap, which makes every flop anew. The placer reads a
# region through the group of cells that it bounds, and keeps every other
# cell out. A region takes the cells named by its patterns and then, in a few
# passes, the logic whose loads all lie in it already or are ports.
proc region_members {patterns} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [matches_any $patterns [$inst getName]]} {
      dict set members [$inst getName] 1
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $members [$inst getName]]} {
        continue
      }
      set loads 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {$load eq $iterm} {
            continue
          }
          incr loads
          if {![dict exists $members [[$load getInst] getName]]} {
            set inside 0
          }
        }
      }
      if {$loads > 0 && $inside} {
        dict set members [$inst getName] 1
      }
    }
  }
  return [dict keys $members]
}

if {[info exists placement_regions]} {
  foreach spec $placement_regions {
    lassign $spec name box patterns
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region \
      [ord::microns_to_dbu [expr {$core_x0 + $x0}]] [ord::microns_to_dbu [expr {$core_y0 + $y0}]] \
      [ord::microns_to_dbu [expr {$core_x0 + $x1}]] [ord::microns_to_dbu [expr {$core_y0 + $y1}]]
    set group [odb::dbGroup_create $region $name]
    set members [region_members $patterns]
    foreach member $members {
      $group addInst [$block findInst $member]
    }
    puts [format "floorplan: region %s from (%.1f, %.1f) to (%.1f, %.1f) um holds %d cells" \
      $name $x0 $y0 $x1 $y1 [llength $members]]
  }
}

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
