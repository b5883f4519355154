# Clock tree

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# read the corners' cell libraries, the slow one already read
proc define_corner_scenes {corners} {
  set lib_dir $::platform_dir/lib/NLDM
  set macro_libs [lmap lib [get_libs -quiet [concat $::macro_masters $::block_masters]] {get_name $lib}]
  foreach corner $corners {
    if {$corner ne "SS"} {
      foreach vt {LVT RVT SLVT} {
        foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                       SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
          read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
        }
      }
    }
  }
  foreach corner $corners {
    set libs [lmap lib [get_libs *_${corner}_nldm_*] {get_name $lib}]
    define_scene [string tolower $corner] -liberty [concat $libs $macro_libs]
  }
}
set block_masters [dict keys $block_views]

# restart from the placement
read_db $::env(PLACED_DB)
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
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [$pin getNet]
    $pin disconnect
  }
}
puts "cts: [dict size $sram_clocks] SRAM clock pins taken off the tree"

# build the register tree
set tree_skew_ps 40
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew $tree_skew_ps
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $out_dir/cts.rpt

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

# hang each SRAM on the tap that reaches it ahead of its registers
# Each SRAM gets its own buffer beside the tap's driver, so the tap net carries
# only a short stub and the long wire stays on the SRAM's own net.
set taps [tree_taps]
set sram_lead_ps 45
set tap_buffer BUFx6f_ASAP7_75t_L
set buffer_delay 22.0
set tap_report [open $out_dir/sram_taps.txt w]
dict for {name old_net} $sram_clocks {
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
  set feeding [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$feeding - $sram_lead_ps - $buffer_delay}]
  lassign [$inst getLocation] sram_x sram_y
  set best ""
  foreach tap $taps {
    lassign $tap net arrival location
    lassign $location x y
    set distance [ord::dbu_to_microns [expr {abs($x - $sram_x) + abs($y - $sram_y)}]]
    set cost [expr {abs($arrival - $target) + 0.1 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $location]
    }
  }
  lassign $best cost tap_net tap_arrival location
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] "sram_tap_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "[$buffer getName]_clk"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm clk] connect $sram_net
  puts $tap_report [format "%s tap %s at %.1f ps, registers at %.1f ps" $name [$tap_net getName] $tap_arrival $feeding]
}
global_connect
detailed_placement
estimate_parasitics -placement

# report each SRAM's lead on its registers
dict for {name old_net} $sram_clocks {
  set lead [expr {[mean_clock_arrival core_clk ss] - [clock_arrival [get_pins $name/clk] ss]}]
  puts $tap_report [format "%s clock %.1f ps ahead of the register mean" $name $lead]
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

# repair setup, then hold with the delay cells freed
# The margin covers the few ps that hold inside a block loses in flat timing.
set hold_margin_ps 6
repair_timing -setup -setup_margin 5
set before [lmap inst [$block getInsts] {$inst getName}]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set known [dict create]
foreach name $before {
  dict set known $name 1
}
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    incr hold_buffers
  }
}
set count [open $out_dir/hold_buffers.txt w]
puts $count "hold_buffers $hold_buffers"
close $count
puts "cts: hold repair added $hold_buffers buffers"
detailed_placement
check_placement -verbose

# check the scan enable tree
unset_case_analysis [get_ports scan_en]
report_enable_tree
set_case_analysis 0 [get_ports scan_en]

# report repaired timing
estimate_parasitics -placement
report_clock_latency -digits 1 >> $out_dir/latency.rpt
report_clock_skew -digits 1 >> $out_dir/latency.rpt
report_stage_timing $out_dir
report_design_area

# save the stage
write_db $out_dir/cts.odb
