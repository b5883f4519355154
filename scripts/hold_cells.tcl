# Hold cells of a routed level

# read the settings
proc setting {name} {
  if {![info exists ::env($name)]} {
    error "hold cells: set $name"
  }
  return $::env($name)
}
set project [setting PROJECT]
set corner [setting CORNER]
set mode [setting MODE]
set out_dir [setting OUT_DIR]
set name [string tolower $corner]

# load the cells, the macros and the partitions' views as the flow does
source $project/flow/setup.tcl
set block_masters [dict keys $block_views]

# time this corner alone
# A session with several corners mixes the corners' delays, so each corner is
# timed in a session of its own, as the partition views are written.
if {$corner ne "SS"} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                   SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
    }
  }
  foreach block $block_masters {
    read_liberty [dict get $block_views $block]/${block}_$name.lib
  }
}
set libs [lmap lib [get_libs *_${corner}_nldm_*] {get_name $lib}]
foreach master $macro_masters {
  if {$master in $block_masters} {
    lappend libs ${master}_$name
  } else {
    lappend libs $master
  }
}
define_scene $name -liberty $libs

# read the routed level, its parasitics and the mode's constraints
# The parasitics are read again behind the constraints, since the port loads
# that the constraints set are timed wrongly until they are.
set final_dir build/$level/final
read_db $final_dir/$level.odb
read_spef $final_dir/$level.$name.spef
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $final_dir/$level.$name.spef

# free scan_en in shift mode
# A clock gate whose test enable is held high passes no edge in the timer, so
# shift is timed with scan_en free, as the flow's hold repair and flat timing
# do. Both inputs of every scan mux are then timed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set units [sta::unit_scale time]
puts [format "hold cells: %s %s/%s worst hold slack %.1f ps" $level $mode $corner \
  [expr {[sta::worst_slack_cmd min] / $units}]]

# find the hold cells by the repair's instance names
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend hold_insts $inst
  }
}
puts "hold cells: [llength $hold_insts] hold cells in $level"

# a port of the level, which the timer may give as a port or as a pin
proc is_port {object} {
  set type [sta::object_type $object]
  return [expr {$type eq "Port" || ($type eq "Pin" && [$object is_top_level_port])}]
}

# sort a pin into the kinds the record counts
proc pin_kind {pin} {
  if {[is_port $pin]} {
    return port
  }
  set cell [[$pin instance] liberty_cell]
  set master [get_name $cell]
  set port [get_property $pin lib_pin_name]
  if {$master in $::block_masters} {
    return partition
  }
  if {[string match fakeram* $master]} {
    return sram
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[string match SDF* $master]} {
    switch -- $port {
      SI {return scan_in}
      SE {return scan_enable}
      D {return data}
    }
  }
  if {[string match DFF* $master]} {
    switch -- $port {
      D {return data}
      default {return reset}
    }
  }
  return other
}

# buffer, inverter or hold cell
proc is_repeater {inst} {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} {
    return 0
  }
  return [expr {[$cell is_buffer] || [$cell is_inverter] || [regexp {^hold\d+$} [get_name $inst]]}]
}

# walk back through repeaters to the pin that drives a hold chain
proc chain_driver {pin} {
  for {set step 0} {$step < 100} {incr step} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {$ports ne {}} {
      return [lindex $ports 0]
    }
    if {$drivers eq {}} {
      return ""
    }
    set driver [lindex $drivers 0]
    set inst [$driver instance]
    if {![is_repeater $inst]} {
      return $driver
    }
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set pin [lindex $inputs 0]
  }
  return ""
}

# write each hold cell with its place, its driver and its endpoints
set endpoints [dict create]
set file [open $out_dir/$level.$mode.$name.cells.tsv w]
puts $file "cell\tmaster\tx_um\ty_um\tdriver\tdriver_kind\tendpoints"
set done 0
foreach inst $hold_insts {
  set cell_name [$inst getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set input [lindex [get_pins -of_objects [get_cells $cell_name] -filter "direction == input"] 0]
  set output [lindex [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"] 0]
  set driver [chain_driver $input]
  if {$driver eq ""} {
    set driver_name -
    set driver_kind none
  } elseif {[is_port $driver]} {
    set driver_name [get_full_name $driver]
    set driver_kind port
  } else {
    set driver_name [get_full_name $driver]
    set master [get_name [[$driver instance] liberty_cell]]
    if {$master in $block_masters} {
      set driver_kind partition
    } elseif {[string match fakeram* $master]} {
      set driver_kind sram
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      set driver_kind register
    } else {
      set driver_kind logic
    }
  }
  set ends {}
  foreach pin [get_fanout -from $output -endpoints_only] {
    if {[get_property $pin direction] eq "output" && ![is_port $pin]} {
      continue
    }
    set end_name [get_full_name $pin]
    lappend ends $end_name
    dict set endpoints $end_name $pin
  }
  puts $file [join [list $cell_name [[$inst getMaster] getName] [format %.3f $x] [format %.3f $y] \
    $driver_name $driver_kind [join $ends ,]] \t]
  incr done
  if {$done % 1000 == 0} {
    puts "hold cells: traced $done of [llength $hold_insts]"
  }
}
close $file
puts "hold cells: [dict size $endpoints] endpoints behind the hold cells"

# the early arrival of a rising clock edge at a register or partition clock pin
proc launch_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\((\w+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    return ""
  }
  return [expr {$early * $::units}]
}

# the clock pin behind a register's or partition's output
proc clock_pin_of {start} {
  set pins [get_pins -quiet -of_objects [$start instance] -filter "direction == input"]
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

# the fields of a hold path
# The launch latency is the early clock arrival at the clock pin behind the
# startpoint, or the arrival at an input port, which holds the port's minimum
# delay. The start arc is the clock to output arc of a partition's view.
set path_fields {slack_ps start start_kind launch_clock capture_clock launch_latency_ps capture_latency_ps
  hold_check_ps required_ps arrival_ps crpr_ps hold_cells hold_delay_ps partitions start_arc_ps}
proc path_record {path_end} {
  set units $::units
  set start [$path_end startpoint]
  set start_arc -
  set launch ""
  if {[is_port $start]} {
    set start_kind port
    set launch [[lindex [$path_end points] 0] arrival]
  } else {
    set master [get_name [[$start instance] liberty_cell]]
    if {$master in $::block_masters} {
      set start_kind partition
    } elseif {[string match fakeram* $master]} {
      set start_kind sram
    } else {
      set start_kind register
    }
    set clock_pin [clock_pin_of $start]
    if {$clock_pin ne ""} {
      set launch [launch_arrival $clock_pin]
      if {$start_kind eq "partition" && $launch ne ""} {
        set start_arc [format %.1f [expr {([[lindex [$path_end points] 0] arrival] - $launch) / $units}]]
      }
    }
  }
  set launch_clock [$path_end source_clk]
  set capture_clock [$path_end target_clk]

  # add up the hold cells' delay, and list the partitions that the path meets
  set hold_cells 0
  set hold_delay 0.0
  set partitions {}
  set previous ""
  foreach point [$path_end points] {
    set pin [$point pin]
    set arrival [$point arrival]
    if {![is_port $pin]} {
      set inst [$pin instance]
      set inst_name [get_name $inst]
      if {[regexp {^hold\d+$} $inst_name] && [get_property $pin direction] eq "output" && $previous ne ""} {
        incr hold_cells
        set hold_delay [expr {$hold_delay + $arrival - $previous}]
      }
      if {[get_name [$inst liberty_cell]] in $::block_masters && $inst_name ni $partitions} {
        lappend partitions $inst_name
      }
    }
    set previous $arrival
  }
  set values [list [$path_end slack] $launch [$path_end target_clk_delay] [$path_end margin] \
    [$path_end data_required_time] [$path_end data_arrival_time] [$path_end check_crpr] $hold_delay]
  lassign [lmap value $values {expr {$value eq "" ? "-" : [format %.1f [expr {$value / $units}]]}}] \
    slack launch capture check required arrival crpr delay
  return [list $slack [get_full_name $start] $start_kind \
    [expr {$launch_clock eq "NULL" ? "-" : [get_name $launch_clock]}] \
    [expr {$capture_clock eq "NULL" ? "-" : [get_name $capture_clock]}] \
    $launch $capture $check $required $arrival $crpr $hold_cells $delay \
    [expr {$partitions eq {} ? "-" : [join $partitions ,]}] $start_arc]
}
set no_path [lrepeat [llength $path_fields] -]
lset no_path 0 none

# write the worst hold path through each hold cell
set file [open $out_dir/$level.$mode.$name.through.tsv w]
puts $file [join [list cell endpoint kind {*}$path_fields] \t]
set done 0
foreach inst $hold_insts {
  set cell_name [$inst getName]
  set output [lindex [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"] 0]
  set paths [find_timing_paths -path_delay min -through $output -group_path_count 1]
  if {$paths eq {}} {
    puts $file [join [list $cell_name - - {*}$no_path] \t]
  } else {
    set path_end [lindex $paths 0]
    set end [$path_end pin]
    puts $file [join [list $cell_name [get_full_name $end] [pin_kind $end] {*}[path_record $path_end]] \t]
  }
  incr done
  if {$done % 1000 == 0} {
    puts "hold cells: timed $done of [llength $hold_insts] hold cells"
  }
}
close $file

# write the worst hold path into each endpoint
set file [open $out_dir/$level.$mode.$name.endpoints.tsv w]
puts $file [join [list endpoint kind {*}$path_fields] \t]
set done 0
dict for {end_name pin} $endpoints {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq {}} {
    puts $file [join [list $end_name [pin_kind $pin] {*}$no_path] \t]
  } else {
    puts $file [join [list $end_name [pin_kind $pin] {*}[path_record [lindex $paths 0]]] \t]
  }
  incr done
  if {$done % 1000 == 0} {
    puts "hold cells: timed $done of [dict size $endpoints] endpoints"
  }
}
close $file

# write the outlines and pins of the partitions and SRAMs, once a level
if {[info exists ::env(SHAPES)]} {
  set file [open $out_dir/$level.shapes.tsv w]
  puts $file "kind\tname\tmaster\tx0_um\ty0_um\tx1_um\ty1_um"
  set core [$block getCoreArea]
  puts $file [join [list core - - {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    {format %.3f [expr {double($value) / $dbu}]}]] \t]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    puts $file [join [list block [$inst getName] [[$inst getMaster] getName] \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {format %.3f [expr {double($value) / $dbu}]}]] \t]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      puts $file [join [list pin [$inst getName]/[[$iterm getMTerm] getName] [$iterm getIoType] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] - -] \t]
    }
  }
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    puts $file [join [list port [$bterm getName] [$bterm getIoType] \
      [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
      [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] - -] \t]
  }
  close $file
}
puts "hold cells: wrote $level $mode/$corner"
