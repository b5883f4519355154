# Routing

source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(STAGE_DIR)
set final_dir $::env(FINAL_DIR)
file mkdir $out_dir $final_dir

set block_masters [dict keys $block_views]

# write the timing summary of a step on the parasitics in hand
proc report_step_timing {folder step} {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $folder/${step}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $folder/${step}_hold.rpt
  set units [sta::unit_scale time]
  set summary [open $folder/${step}_timing.txt w]
  puts $summary [format "wns_ps %.1f" [expr {min(0.0, [sta::worst_slack_cmd max]) / $units}]]
  puts $summary [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] / $units}]]
  puts $summary [format "hold_wns_ps %.1f" [expr {min(0.0, [sta::worst_slack_cmd min]) / $units}]]
  puts $summary [format "hold_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd min] / $units}]]
  foreach scene {ss ff} {
    foreach {kind delay} {setup max hold min} {
      set slack none
      foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -scenes $scene] {
        set value [expr {[$path slack] / $units}]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      puts $summary "${scene}_${kind}_slack_ps [expr {$slack eq "none" ? $slack : [format %.1f $slack]}]"
    }
  }
  close $summary
  puts "route: $step [string map {\n ", "} [string trim [read [set file [open $folder/${step}_timing.txt]]]]]"
  close $file
}

# draw the overflowing gcells of a congestion report over the macros as a PNG
# Each overflowing gcell is drawn a few pixels wide, darker red for more tracks over.
proc draw_congestion {report_file picture_file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set scale [expr {800.0 / max([$die dx], [$die dy])}]
  set width [expr {int([$die dx] * $scale) + 1}]
  set height [expr {int([$die dy] * $scale) + 1}]
  set pixels [lrepeat $height [lrepeat $width {255 255 255}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      for {set y [expr {int([$box yMin] * $scale)}]} {$y < int([$box yMax] * $scale)} {incr y} {
        for {set x [expr {int([$box xMin] * $scale)}]} {$x < int([$box xMax] * $scale)} {incr x} {
          lset pixels [expr {$height - 1 - $y}] $x {190 200 220}
        }
      }
    }
  }
  set units [[$block getTech] getLefUnits]
  set lines {}
  if {[file exists $report_file]} {
    set report [open $report_file]
    set lines [split [read $report] \n]
    close $report
  }
  set excess 0
  foreach line $lines {
    if {[regexp {congestion:(\d+)} $line -> excess]} {
      continue
    }
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    set shade [expr {max(0, 200 - 40 * $excess)}]
    for {set y [expr {max(0, int($y0 * $units * $scale) - 2)}]} {$y <= int($y1 * $units * $scale) + 2 && $y < $height} {incr y} {
      for {set x [expr {max(0, int($x0 * $units * $scale) - 2)}]} {$x <= int($x1 * $units * $scale) + 2 && $x < $width} {incr x} {
        lset pixels [expr {$height - 1 - $y}] $x [list 230 $shade $shade]
      }
    }
  }
  set raw ""
  foreach row $pixels {
    append raw [binary format c 0]
    foreach pixel $row {
      append raw [binary format ccc {*}$pixel]
    }
  }
  set file [open $picture_file wb]
  puts -nonewline $file [binary format c8 {137 80 78 71 13 10 26 10}]
  foreach {kind data} [list IHDR [binary format IIccccc $width $height 8 2 0 0 0] \
                           IDAT [zlib compress $raw] IEND ""] {
    puts -nonewline $file [binary format I [string length $data]]
    puts -nonewline $file $kind$data
    puts -nonewline $file [binary format I [zlib crc32 $kind$data]]
  }
  close $file
}

# restart from the clock tree
read_db $::env(CTS_DB)
hold_unbuffered_nets 1
define_corner_scenes {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
load_parasitic_model
set_wire_rc -clock -layer M5
bar_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# route globally
# The cushions are small because the die as a whole is lightly used and the
# overflow sits at the SRAM pin edges. M4 carries those pins and keeps the
# least, M2 more for the pin access from M1.
set route_adjustments {M2 0.3 M3 0.1 M4 0.05 M5 0.1 M6 0.1 M7 0.1}
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
file delete $out_dir/congestion.rpt $out_dir/congestion.png
global_route -guide_file $out_dir/route.guide -congestion_report_file $out_dir/congestion.rpt \
  -allow_congestion -verbose

# stop on overflow
set overflow 0
if {[file exists $out_dir/congestion.rpt]} {
  set report [open $out_dir/congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $report]]
  close $report
}
draw_congestion $out_dir/congestion.rpt $out_dir/congestion.png
set summary [open $out_dir/overflow.txt w]
puts $summary "overflow_gcells $overflow"
close $summary
if {$overflow > $route_overflow_limit} {
  error "route: global route overflows in $overflow gcells, see $out_dir/congestion.rpt"
}

# report timing on the global routes
estimate_parasitics -global_routing
report_step_timing $out_dir global_route

# repair on the global routes
# A level may leave hold to the repair on the extracted routes
# (global_route_hold 0, with post_route_hold_margin_ps), where the global
# routes' estimate misjudges its clock tree against its partitions' pins.
set hold_margin_ps 10
set post_route_margin_ps 5
if {![info exists global_route_hold]} {
  set global_route_hold 1
}
if {![info exists post_route_hold_margin_ps]} {
  set post_route_hold_margin_ps 0.0
}
# The slews of the extracted layout came out up to 40 ps over those of the
# global routes, so repair keeps a margin. Every held test input (scan_en,
# and test_mode at the top) is freed for this repair, since case analysis
# leaves the nets of a held input and of the logic behind it without slews,
# while sign-off judges the slew of every pin in every mode.
global_route -start_incremental
set holds [lmap hold $::env(CASE_HOLDS) {split $hold =}]
foreach hold $holds {
  unset_case_analysis [get_ports [lindex $hold 0]]
}
repair_design -slew_margin 15 -cap_margin 10
foreach hold $holds {
  set_case_analysis [lindex $hold 1] [get_ports [lindex $hold 0]]
}
repair_timing -setup -setup_margin 5
if {$global_route_hold} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $hold_margin_ps
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_step_timing $out_dir repaired

# route in detail
file delete $out_dir/route_drc.rpt
detailed_route -output_drc $out_dir/route_drc.rpt -top_routing_layer [lindex $routing_layers 1]
set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
  set report [open $out_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
set summary [open $out_dir/violations.txt w]
puts $summary "router_violations $violations"
close $summary
puts "route: $violations violations left after detailed routing"

# repair once more on the extracted routes
# The estimate of the global routes misjudged the clock trees and some long
# nets by up to 90 ps at the top, so the routed level is timed on its own
# parasitics, repaired, and the nets of every new, resized or moved cell are
# routed again.
# The extraction is read back by corner, since the timer keeps the global
# routes' estimate until parasitics are read.
extract_routed_parasitics $platform_dir/rcx_patterns.rules
write_spef $out_dir/extracted.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/extracted.spef
}
report_step_timing $out_dir extracted
set units [sta::unit_scale time]
if {[sta::worst_slack_cmd max] / $units < $post_route_margin_ps ||
    [sta::worst_slack_cmd min] / $units < $post_route_hold_margin_ps} {
  set start_cells {}
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  # Hold is mended only where it falls below the level's post-route margin,
  # 0 ps unless the level defers its hold repair to this step. With a margin
  # here, the slice's H2D input buffers, whose setup and hold windows are
  # narrow, became delay cells and lost 14 ps of setup.
  repair_timing -setup -setup_margin $post_route_margin_ps
  if {[sta::worst_slack_cmd min] / $units < $post_route_hold_margin_ps} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $post_route_hold_margin_ps
    set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] &&
        [dict get $start_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: [dict size $touched] nets to route again after the repair"
  global_route -end_incremental
  file delete $out_dir/route_drc.rpt
  detailed_route -output_drc $out_dir/route_drc.rpt -top_routing_layer [lindex $routing_layers 1]
  set violations 0
  if {[file exists $out_dir/route_drc.rpt]} {
    set report [open $out_dir/route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
  }
  set summary [open $out_dir/violations.txt w]
  puts $summary "router_violations $violations"
  close $summary
  puts "route: $violations violations left after the repaired nets' routing"
}

# write the final netlist ahead of the fill, which has no timing view
write_verilog $final_dir/$level.v

# fill the rows
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# save the routed level before extraction
write_db $final_dir/$level.odb
write_def $final_dir/$level.def

# extract and time the routed level
# Shorts that the router left would stop the extraction, so it keeps going
# past them, and the violation count above stands for them.
extract_routed_parasitics $platform_dir/rcx_patterns.rules
# The kit has one set of extraction rules, so the corners' files are alike.
foreach corner {ss tt ff} {
  write_spef $final_dir/$level.$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $final_dir/$level.$corner.spef
}
report_step_timing $out_dir routed
