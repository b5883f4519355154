# Clock tree

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

set block_masters [dict keys $block_views]

# restart from the placement
read_db $::env(PLACED_DB)
hold_unbuffered_nets 1
define_corner_scenes {SS FF}
read_sdc $::env(SDC)
load_parasitic_model
set_wire_rc -clock -layer M5
bar_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own and clock them
# far from their registers, so they are hung on an early tap afterwards.
set sram_masters {}
foreach master $macro_masters {
  if {$master ni $block_masters} {
    lappend sram_masters $master
  }
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    [$inst findITerm clk] disconnect
    lappend srams [$inst getName]
  }
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# take the partitions' clock pins off the tree too, for a trunk of their own
if {[info exists clock_trunk]} {
  source $flow_dir/trunk.tcl
  set trunk_pins [take_block_clock_pins $block_masters]
}

# build the register tree
set tree_skew_ps 40
set tree_buffers [lmap size {BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f} {format %s_ASAP7_75t_%s $size $clock_flavor}]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_$clock_flavor -max_skew $tree_skew_ps
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $out_dir/cts.rpt

# drive the partitions from the trunk, and delay the register tree to them
if {[info exists clock_trunk]} {
  build_clock_trunk $trunk_pins $out_dir
}

# the mean early and late arrival of a clock edge at a pin, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "cts: no rising core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# list the clock tree's buffer outputs with their slow-corner arrivals
proc tree_taps {} {
  set taps {}
  set nets [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set out [$inst findITerm Y]
      set pin [get_pins [$inst getName]/Y]
      lappend taps [list [$out getNet] [clock_arrival $pin ss] [$inst getLocation]]
      lappend nets [$out getNet]
    }
  }
  return $taps
}

# place a clock buffer of its own beside each SRAM clock pin
set sram_lead_ps 45
set sram_feeding {}
set sram_buffers {}
foreach name $srams {
  set inst [$block findInst $name]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[sta::is_clock $start]} {
      lappend arrivals [clock_arrival $start ss]
    }
  }
  if {$arrivals eq {}} {
    error "cts: no register feeds $name"
  }
  dict set sram_feeding $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set outline [$inst getBBox]
  set gap [ord::microns_to_dbu 3.0]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set buffer_x [expr {[$outline xMin] - $gap}]
  } else {
    set buffer_x [expr {[$outline xMax] + $gap}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$clock_flavor] \
    "sram_tap_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "[$buffer getName]_clk"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm clk] connect $sram_net
  dict set sram_buffers $name $buffer
}
global_connect
detailed_placement

# hang each SRAM on the tap that reaches it ahead of its registers
# The taps are ranked by arrival with the delay of the nearest one, by
# distance and by whether another SRAM hangs on them already, since a long
# stub on a shared tap moves every SRAM behind it. The best few are timed
# with five buffer sizes, and a second pass settles the loads that the
# first pass added.
set taps [tree_taps]
set tap_sizes [lmap size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx10} {format %s_ASAP7_75t_%s $size $clock_flavor}]
set tap_tries 10
foreach pass {1 2} {
  dict for {name buffer} $sram_buffers {
    set target [expr {[dict get $sram_feeding $name] - $sram_lead_ps}]
    lassign [$buffer getLocation] buffer_x buffer_y
    set ranked {}
    foreach tap $taps {
      lassign $tap net arrival location
      lassign $location x y
      lappend ranked [list [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}] $net $arrival]
    }
    if {[[$buffer findITerm A] getNet] ne "NULL"} {
      [$buffer findITerm A] disconnect
    }
    lassign [lindex [lsort -integer -index 0 $ranked] 0] distance net arrival
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set delay [expr {[clock_arrival [get_pins $name/clk] ss] - $arrival}]
    [$buffer findITerm A] disconnect
    set used {}
    dict for {other other_buffer} $sram_buffers {
      set other_net [[$other_buffer findITerm A] getNet]
      if {$other ne $name && $other_net ne "NULL"} {
        dict set used [$other_net getName] 1
      }
    }
    set ranked [lmap tap $ranked {
      lassign $tap distance net arrival
      set shared [expr {[dict exists $used [$net getName]] ? 10.0 : 0.0}]
      list [expr {abs($arrival + $delay - $target) + 0.2 * [ord::dbu_to_microns $distance] + $shared}] $net $arrival
    }]
    set best ""
    foreach tap [lrange [lsort -real -index 0 $ranked] 0 [expr {$tap_tries - 1}]] {
      set net [lindex $tap 1]
      [$buffer findITerm A] connect $net
      foreach size $tap_sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set error [expr {abs([clock_arrival [get_pins $name/clk] ss] - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
          set best [list $error $net $size]
        }
      }
      [$buffer findITerm A] disconnect
    }
    lassign $best error tap_net size
    $buffer swapMaster [[ord::get_db] findMaster $size]
    [$buffer findITerm A] connect $tap_net
  }
}
detailed_placement
estimate_parasitics -placement

# report each SRAM's tap and lead on its registers
set tap_report [open $out_dir/sram_taps.txt w]
dict for {name buffer} $sram_buffers {
  set feeding [dict get $sram_feeding $name]
  set lead [expr {$feeding - [clock_arrival [get_pins $name/clk] ss]}]
  puts $tap_report [format "%s on %s through %s, registers at %.1f ps, clocked %.1f ps ahead" \
    $name [[[$buffer findITerm A] getNet] getName] [[$buffer getMaster] getName] $feeding $lead]
}
close $tap_report

# time the ports against the built tree
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1 > $out_dir/latency.rpt
report_clock_skew -digits 1 >> $out_dir/latency.rpt
report_stage_timing $out_dir
file rename -force $out_dir/timing.txt $out_dir/timing_tree.txt

# buffer the ports
hold_unbuffered_nets 0
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
hold_unbuffered_nets 1

# repair setup, then hold with the delay cells freed
# The margin covers the few ps that hold inside a block loses in flat timing
# and the gap between the estimate and the extracted layout.
set hold_margin_ps 10
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# count the hold buffers that the repairs added
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set count [open $out_dir/hold_buffers.txt w]
puts $count "hold_buffers $hold_buffers"
close $count
puts "cts: $hold_buffers hold buffers"
detailed_placement
check_placement -verbose

# check the scan enable tree
unset_case_analysis [get_ports scan_en]
report_enable_tree
set_case_analysis 0 [get_ports scan_en]

# report repaired timing and the tree at the registers
estimate_parasitics -placement
set arrivals {}
set ranked {}
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $sram_masters} {
    continue
  }
  set arrival [clock_arrival $pin ss]
  lappend arrivals $arrival
  lappend ranked [list $arrival [get_full_name $pin]]
}
set ranked [lsort -real -index 0 $ranked]
set summary [open $out_dir/tree.txt w]
puts $summary "earliest [lindex $ranked 0]"
puts $summary "latest [lindex $ranked end]"
puts $summary [format "registers %d" [llength $arrivals]]
puts $summary [format "insertion_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $summary [format "insertion_max_ps %.1f" [tcl::mathfunc::max {*}$arrivals]]
puts $summary [format "skew_ps %.1f" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
close $summary
report_clock_latency -digits 1 >> $out_dir/latency.rpt
report_clock_skew -digits 1 >> $out_dir/latency.rpt
report_stage_timing $out_dir
report_design_area

# save the stage
write_db $out_dir/cts.odb
