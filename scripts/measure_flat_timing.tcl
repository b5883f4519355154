# Flat timing across the hierarchy

# read the settings
proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat timing: set $name"
  }
  return $default
}
set corner [setting CORNER]
set mode [setting MODE]
set insertion_limit [setting INSERTION_LIMIT_PS 595]
set skew_limit [setting SKEW_LIMIT_PS 100]
set clock_name [setting CLOCK core_clk]

# the mean early and late arrival and the late one of a clock edge at a pin
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($::clock_name \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "flat timing: no rising $::clock_name arrival at [get_full_name $pin]"
  }
  return [list [expr {($early + $late) / 2.0}] $late]
}

proc measure {corner mode insertion_limit skew_limit} {
  puts "flat timing: $mode mode at $corner"

  # read the cells of the corner and the macros
  set lib_dir [setting PLATFORM_DIR]/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                   SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
    }
  }
  foreach library [setting MACRO_LIBS " "] {
    read_liberty $library
  }

  # read every level's netlist and link the top
  foreach netlist [setting NETLISTS] {
    puts "flat timing: reading $netlist"
    read_verilog $netlist
  }
  link_design [setting TOP]

  # read the top's parasitics and those of each partition copy
  foreach {path spef} [setting SPEFS " "] {
    puts "flat timing: reading $spef for [expr {$path eq "-" ? "the top" : $path}]"
    if {$path eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
  set ::clock_tree_built 1
  read_sdc [setting SDC]
  set_propagated_clock [all_clocks]

  # free the ports whose hold would stop the clock in the timer
  # A clock gate whose test enable is held at 1 passes no edge in the timer,
  # so a mode that holds scan_en high is timed with it free. Both inputs of
  # every scan mux are then timed, which covers the shift paths.
  foreach port [setting LIFT_PORTS " "] {
    puts "flat timing: $port timed free in $mode mode"
    unset_case_analysis [get_ports $port]
  }

  # report slack
  set units [sta::unit_scale time]
  set setup [expr {[sta::worst_slack_cmd max] / $units}]
  set hold [expr {[sta::worst_slack_cmd min] / $units}]
  report_checks -path_delay max -digits 1 -group_path_count 3
  report_checks -path_delay min -digits 1 -group_path_count 3

  # measure the tree at every register and SRAM clock pin
  # The SRAMs are clocked ahead of their registers on purpose, so they count
  # for the insertion and not for the skew.
  set registers {}
  foreach pin [all_registers -clock [get_clocks $::clock_name] -edge_triggered -clock_pins] {
    if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
      lappend registers $pin
    }
  }
  set srams {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
    lappend srams [get_pins [get_full_name $cell]/clk]
  }
  if {[llength $registers] == 0} {
    error "flat timing: no register on $::clock_name"
  }
  set means {}
  set latest 0.0
  set latest_pin ""
  foreach pin $registers {
    lassign [clock_arrival $pin] mean late
    lappend means $mean
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
  }
  set sram_means {}
  foreach pin $srams {
    lassign [clock_arrival $pin] mean late
    lappend sram_means $mean
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
  }
  set skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]

  # split each partition's insertion into trunk and tree
  # The trunk ends at the first clock cell inside the partition, and the tree
  # runs from there to the partition's latest register or SRAM, both late.
  set split_failed 0
  lassign [split [setting SPLIT_SKEW 50/30] /] inner_skew partition_skew
  set earliest_registers {}
  foreach {instance budgets} [setting SPLIT " "] {
    lassign [split $budgets /] trunk_budget tree_budget
    set entries {}
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/$::clock_name]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend entries [lindex [clock_arrival $pin] 1]
      }
    }
    if {$entries eq {}} {
      error "flat timing: no clock cell behind $instance/$::clock_name"
    }
    set trunk [tcl::mathfunc::max {*}$entries]
    set inner_latest 0.0
    set inner_means {}
    foreach pin $registers {
      if {[string match $instance/* [get_full_name $pin]]} {
        lassign [clock_arrival $pin] mean late
        set inner_latest [expr {max($inner_latest, $late)}]
        lappend inner_means $mean
      }
    }
    foreach pin $srams {
      if {[string match $instance/* [get_full_name $pin]]} {
        set inner_latest [expr {max($inner_latest, [lindex [clock_arrival $pin] 1])}]
      }
    }
    set tree [expr {$inner_latest - $trunk}]
    set earliest [tcl::mathfunc::min {*}$inner_means]
    set spread [expr {[tcl::mathfunc::max {*}$inner_means] - $earliest}]
    lappend earliest_registers $earliest
    set pass [expr {$trunk <= $trunk_budget && $tree <= $tree_budget && $spread <= $inner_skew}]
    puts [format "flat timing: %s/%s split %s trunk %.1f of %g, tree %.1f of %g, insertion %.1f, registers %.1f to %.1f, skew %.1f of %g: %s" \
      $mode $corner $instance $trunk $trunk_budget $tree $tree_budget $inner_latest \
      $earliest [tcl::mathfunc::max {*}$inner_means] $spread $inner_skew [expr {$pass ? "PASS" : "FAIL"}]]
    if {!$pass} {
      set split_failed 1
    }
  }

  # hold the partitions' earliest registers together
  if {[llength $earliest_registers] > 1} {
    set between [expr {[tcl::mathfunc::max {*}$earliest_registers] - [tcl::mathfunc::min {*}$earliest_registers]}]
    set pass [expr {$between <= $partition_skew}]
    puts [format "flat timing: %s/%s split between partitions %.1f of %g: %s" $mode $corner $between $partition_skew \
      [expr {$pass ? "PASS" : "FAIL"}]]
    if {!$pass} {
      set split_failed 1
    }
  }

  # judge the figures
  set failed 0
  foreach {name value limit sense} [list setup_wns_ps $setup 0.0 min hold_wns_ps $hold 0.0 min \
                                        insertion_ps $latest $insertion_limit max skew_ps $skew $skew_limit max] {
    set pass [expr {$sense eq "min" ? $value >= $limit : $value <= $limit}]
    puts [format "flat timing: %s/%s %s %.1f against %g: %s" $mode $corner $name $value $limit \
      [expr {$pass ? "PASS" : "FAIL"}]]
    if {!$pass} {
      set failed 1
    }
  }
  if {$split_failed} {
    set failed 1
  }
  puts "flat timing: [llength $registers] registers, latest $latest_pin"
  if {$sram_means ne {}} {
    puts [format "flat timing: %d SRAM clock pins from %.1f to %.1f ps, registers from %.1f to %.1f ps" \
      [llength $sram_means] [tcl::mathfunc::min {*}$sram_means] [tcl::mathfunc::max {*}$sram_means] \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }
  return $failed
}

if {[catch {measure $corner $mode $insertion_limit $skew_limit} failed]} {
  puts "flat timing: ERROR $failed"
  exit 2
}
exit $failed
