# Platform and design setup

set flow_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $flow_dir] tools pnr_hooks.tcl]
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set block_views {}
source $flow_dir/$level.tcl

# take the blocks' views from an ECO round's folder when asked
# The revision's own views are timed against its partitions' rounds.
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach block [dict keys $block_views] {
    dict set block_views $block build/$block/$::env(BLOCK_VIEWS)
  }
}

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  if {[dict exists $block_views $macro]} {
    read_lef [dict get $block_views $macro]/$macro.lef
  } else {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# slow corner
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz
                 OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz
                 SEQ_%_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
foreach macro $macro_masters {
  if {[dict exists $block_views $macro]} {
    read_liberty [dict get $block_views $macro]/${macro}_ss.lib
  } else {
    read_liberty $lib_dir/$macro.lib
  }
}

# read the other corners' libraries and make a scene of each corner
# The SRAMs have one typical view, which every scene shares. A hardened block
# has a view of its own at each corner.
proc define_corner_scenes {corners} {
  set lib_dir $::platform_dir/lib/NLDM
  set blocks [dict keys $::block_views]
  set sram_libs {}
  foreach master $::macro_masters {
    if {$master ni $blocks} {
      lappend sram_libs $master
    }
  }
  foreach corner $corners {
    set name [string tolower $corner]
    if {$corner ne "SS"} {
      foreach vt {LVT RVT SLVT} {
        foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                       SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
          read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
        }
      }
      foreach block $blocks {
        read_liberty [dict get $::block_views $block]/${block}_$name.lib
      }
    }
    set libs [lmap lib [get_libs *_${corner}_nldm_*] {get_name $lib}]
    foreach block $blocks {
      lappend libs ${block}_$name
    }
    define_scene $name -liberty [concat $libs $sram_libs]
  }
}

# wire parasitics
proc load_parasitic_model {} {
  source $::platform_dir/setRC.tcl
}

# cells kept out of repair
proc bar_cells {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}]
}

# worst setup slack of the paths between two sets of pins
proc class_slack {from to} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -from $from -to $to]
  if {$ends eq {}} {
    return "none"
  }
  return [format %.1f [expr {[[lindex $ends 0] slack] / [sta::unit_scale time]}]]
}

# timing report of a stage
proc report_stage_timing {folder} {
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $folder/setup_paths.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    -from [all_registers -clock_pins] -to [all_registers -data_pins] > $folder/setup_internal.rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 > $folder/hold_paths.rpt
  set units [sta::unit_scale time]
  set summary [open $folder/timing.txt w]
  puts $summary [format "wns_ps %.1f" [expr {min(0.0, [sta::worst_slack_cmd max]) / $units}]]
  puts $summary [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] / $units}]]
  puts $summary [format "hold_wns_ps %.1f" [expr {min(0.0, [sta::worst_slack_cmd min]) / $units}]]
  set registers [all_registers -clock_pins]
  set data_pins [all_registers -data_pins]
  set inputs [all_inputs -no_clocks]
  puts $summary "slack_register_to_register_ps [class_slack $registers $data_pins]"
  puts $summary "slack_input_to_register_ps [class_slack $inputs $data_pins]"
  puts $summary "slack_register_to_output_ps [class_slack $registers [all_outputs]]"
  puts $summary "slack_input_to_output_ps [class_slack $inputs [all_outputs]]"
  close $summary
  report_wns
  report_tns
}

# keep repair off the nets at a level's unbuffered pins, or free them again
# Such a net crosses a partition on M7, where no buffer can stand: a buffer
# that repair puts on its straight path is legalized into the nearest
# channel, and the net then runs round the partition.
proc hold_unbuffered_nets {hold} {
  if {![info exists ::unbuffered_pins]} {
    return
  }
  foreach pattern $::unbuffered_pins {
    foreach pin [get_pins $pattern] {
      set net [get_nets -of_objects $pin]
      if {$hold} {
        set_dont_touch $net
      } else {
        unset_dont_touch $net
      }
    }
  }
}
