# Timing ECO round

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set out_dir $::env(ECO_DIR)
file mkdir $out_dir

# write the setup and hold summary of a step on the parasitics in hand
proc report_round_timing {folder step} {
  set units [sta::unit_scale time]
  report_checks -path_delay max -group_path_count 5 -scenes ss -fields {slew cap fanout} -digits 1 > $folder/${step}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -scenes ff -digits 1 > $folder/${step}_hold.rpt
  set summary [open $folder/${step}_timing.txt w]
  foreach {key scene delay} {setup_slack_ps ss max hold_slack_ps ff min} {
    set slack inf
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -scenes $scene] {
      set slack [expr {min($slack, [$path slack] / $units)}]
    }
    puts $summary [format "%s %.1f" $key $slack]
  }
  puts $summary [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] / $units}]]
  puts $summary [format "hold_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd min] / $units}]]
  close $summary
  set file [open $folder/${step}_timing.txt]
  puts "eco: $step [string map {\n ", "} [string trim [read $file]]]"
  close $file
}

# list the cells of the clock trees, from the clock ports to the register pins
proc clock_tree_cells {block} {
  set cells {}
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port ne "NULL"} {
        lappend nets [$port getNet]
      }
    }
  }
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        continue
      }
      if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      dict set cells [$inst getName] $master
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $cells
}

# read the routed level with the base's parasitics at the ECO's period
read_db $::env(FINAL_DB)
hold_unbuffered_nets 1
define_corner_scenes {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
load_parasitic_model
set_wire_rc -clock -layer M5
bar_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)
set block [ord::get_db_block]
report_round_timing $out_dir start

# note the start state of every cell but fill and taps
set start_cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set start_registers {}
foreach cell [all_registers -cells] {
  dict set start_registers [get_full_name $cell] 1
}
set start_tree [clock_tree_cells $block]
set start_slvt [llength [lsearch -all -regexp [dict values $start_cells] {_ASAP7_75t_SL }]]
puts "eco: [dict size $start_cells] cells, [dict size $start_registers] registers, [dict size $start_tree] clock tree cells, $start_slvt SLVT"

# bar SLVT once the level's share would be reached
# The share is held for the worst case in which every change of the round
# goes to SLVT.
set change_limit_pct 3.0
set slvt_limit_pct 28.0
set change_budget [expr {int(floor([dict size $start_cells] * $change_limit_pct / 100.0))}]
set slvt_budget [expr {int(floor([dict size $start_cells] * $slvt_limit_pct / 100.0)) - $start_slvt}]
if {$slvt_budget < $change_budget} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  puts "eco: SLVT barred, $slvt_budget left of the share"
}

# open the routes for edits
remove_fillers
global_route -start_incremental

# repair slew and load, the trees of held inputs too
# Case analysis leaves the nets of the held test inputs without slews here,
# while sign-off holds them to the limit, so it is lifted for this repair.
set holds [lmap hold $::env(CASE_HOLDS) {split $hold =}]
foreach hold $holds {
  unset_case_analysis [get_ports [lindex $hold 0]]
}
repair_design
foreach hold $holds {
  set_case_analysis [lindex $hold 1] [get_ports [lindex $hold 0]]
}
report_round_timing $out_dir electrical

# repair setup by sizing and Vt swap
# Cloning, pin swaps, rebuilt logic and buffer removal are left out, since a
# round may only size, swap, buffer and shift cells.
# The margin is the level's (ECO_SETUP_MARGIN_PS, from eco/eco.mk).
set setup_margin_ps $::env(ECO_SETUP_MARGIN_PS)
repair_setup_by $setup_margin_ps {size vt_swap}
report_round_timing $out_dir sized

# repair what is left by buffering
repair_setup_by $setup_margin_ps {size vt_swap buffer}
report_round_timing $out_dir buffered

# check and repair hold at the fast corner
set hold_margin_ps 5
set hold_slack [expr {[sta::worst_slack_cmd min] / [sta::unit_scale time]}]
if {$hold_slack < $hold_margin_ps} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $hold_margin_ps
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
}

# legalize the new and resized cells with the others locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement 4
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] cells held in place"

# sort the changes by kind
set changes {sized {} vt_swapped {} buffered {} moved {} removed {}}
set displaced {}
set farthest_um 0.0
set units [$block getDefUnits]
foreach {name start} $start_cells {
  lassign $start master x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    dict lappend changes removed $name
    continue
  }
  set now [[$inst getMaster] getName]
  lassign [$inst getLocation] new_x new_y
  set distance [expr {hypot($new_x - $x, $new_y - $y) / double($units)}]
  set farthest_um [expr {max($farthest_um, $distance)}]
  if {$distance > 0} {
    lappend displaced $name
  }
  if {$now ne $master} {
    regexp {^(.*)_ASAP7_75t_(\w+)$} $master -> function vt
    regexp {^(.*)_ASAP7_75t_(\w+)$} $now -> new_function new_vt
    if {$function eq $new_function} {
      dict lappend changes vt_swapped $name
    } else {
      dict lappend changes sized $name
    }
  } elseif {$distance > 0} {
    dict lappend changes moved $name
  }
}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_SL$} [$master getName]]} {
    incr slvt
  }
  if {![dict exists $start_cells [$inst getName]]} {
    dict lappend changes buffered [$inst getName]
  }
}

# compare the registers and the clock tree with the start
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set registers_added 0
set registers_removed 0
foreach name [dict keys $registers] {
  if {![dict exists $start_registers $name]} {
    incr registers_added
  }
}
foreach name [dict keys $start_registers] {
  if {![dict exists $registers $name]} {
    incr registers_removed
  }
}
set tree [clock_tree_cells $block]
set tree_resized 0
set tree_changed {}
foreach name [lsort -unique [concat [dict keys $start_tree] [dict keys $tree]]] {
  if {![dict exists $start_tree $name] || ![dict exists $tree $name]} {
    lappend tree_changed $name
  } elseif {[dict get $start_tree $name] ne [dict get $tree $name]} {
    incr tree_resized
  }
}

# write the changed cells and the round's counts
set changed [lsort [concat {*}[dict values $changes]]]
set file [open $out_dir/changed_cells.txt w]
foreach kind [dict keys $changes] {
  foreach name [dict get $changes $kind] {
    puts $file "$kind $name"
  }
}
close $file
set file [open $out_dir/changes.txt w]
puts $file "cells [dict size $start_cells]"
puts $file "budget $change_budget"
foreach kind [dict keys $changes] {
  puts $file "$kind [llength [dict get $changes $kind]]"
}
puts $file "changed [llength $changed]"
puts $file [format "changed_pct %.2f" [expr {100.0 * [llength $changed] / [dict size $start_cells]}]]
puts $file [format "farthest_move_um %.2f" $farthest_um]
puts $file "registers_added $registers_added"
puts $file "registers_removed $registers_removed"
puts $file "clock_tree_resized $tree_resized"
puts $file "clock_tree_changed [llength $tree_changed]"
puts $file [format "slvt_pct %.2f" [expr {100.0 * $slvt / ([dict size $start_cells] + [llength [dict get $changes buffered]])}]]
close $file
puts "eco: [string map {\n ", "} [string trim [read [set file [open $out_dir/changes.txt]]]]]"
close $file

# list the start cells that moved for the sign-off's frozen placement
set file [open $out_dir/frozen.toml w]
puts $file "\[frozen\]"
puts $file "except = \[[join [lmap name [lsort $displaced] {format {'%s'} $name}] {, }]\]"
close $file

# stop on a limit of the round
set faults {}
if {[llength $changed] > $change_budget} {
  lappend faults "[llength $changed] changes over the budget of $change_budget"
}
if {$farthest_um >= 5.0} {
  lappend faults [format "a cell moved %.2f um" $farthest_um]
}
if {[llength [dict get $changes removed]] > 0} {
  lappend faults "[llength [dict get $changes removed]] cells removed"
}
if {$registers_added > 0 || $registers_removed > 0} {
  lappend faults "$registers_added registers added and $registers_removed removed"
}
if {$tree_changed ne {}} {
  lappend faults "clock tree cells added or removed: [lrange $tree_changed 0 4]"
}
if {$slvt > ([dict size $start_cells] + [llength [dict get $changes buffered]]) * $slvt_limit_pct / 100.0} {
  lappend faults "SLVT over $slvt_limit_pct%"
}
if {$faults ne {}} {
  error "eco: [join $faults {; }]"
}

# reroute the nets of the changed cells
set touched {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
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
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
file delete $out_dir/route_drc.rpt
detailed_route -output_drc $out_dir/route_drc.rpt -top_routing_layer [lindex $routing_layers 1]
set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
  set report [open $out_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
set file [open $out_dir/changes.txt a]
puts $file "nets_rerouted [dict size $touched]"
puts $file "router_violations $violations"
close $file
puts "eco: $violations violations left after detailed routing"

# write the netlist ahead of the fill, which has no timing view
write_verilog $out_dir/$level.v

# fill the rows and save the round
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
write_db $out_dir/$level.odb
write_def $out_dir/$level.def

# extract and time the round
extract_routed_parasitics $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $out_dir/$level.$corner.spef
}
read_spef -corner ss $out_dir/$level.ss.spef
read_spef -corner ff $out_dir/$level.ff.spef
report_round_timing $out_dir final
