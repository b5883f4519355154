# Clock trunk of a top level

# the mean early and late arrival of a rising core_clk edge at a pin, in ps
proc trunk_arrival {pin} {
  with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "trunk: no rising core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# take the partitions' clock pins off the clock net
proc take_block_clock_pins {masters} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      [$inst findITerm core_clk] disconnect
      lappend pins [$inst getName]
    }
  }
  puts "trunk: [llength $pins] partition clock pins taken off the tree"
  return $pins
}

# read a partition's latest register clock arrival from its slow view
# The first value of the view's max_clock_tree_path is the one at the
# sharpest input slew, which the trunk's last buffer comes closest to.
proc block_insertion {master} {
  set file [open [dict get $::block_views $master]/${master}_ss.lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-\d.]+)} $text -> value]} {
    error "trunk: the view of $master gives no clock tree path"
  }
  return $value
}

# stop on a trunk buffer that would stand on a partition
proc check_trunk_point {name x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set margin $::macro_halo
    if {$x > [ord::dbu_to_microns [$box xMin]] - $margin && $x < [ord::dbu_to_microns [$box xMax]] + $margin &&
        $y > [ord::dbu_to_microns [$box yMin]] - $margin && $y < [ord::dbu_to_microns [$box yMax]] + $margin} {
      error [format "trunk: buffer %s at %.2f %.2f um stands on %s" $name $x $y [$inst getName]]
    }
  }
}

# add a clock buffer at a point in um, driven from a net, and return its output net
proc trunk_buffer {name master x y input} {
  check_trunk_point $name $x $y
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_insts $inst
  return $net
}

# run repeaters from one point to another, along x first
# With an inverter named for the hops, each stage inverts, and the last stage
# of a branch to a sink is a buffer wherever that keeps the sink's edge
# rising. Returns the last net and the count of inversions mod 2.
proc trunk_path {name x0 y0 x1 y1 input parity sink} {
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set hops [expr {max(1, int(ceil($length / $::trunk_step - 1e-6)))}]
  set net $input
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set distance [expr {$length * $hop / $hops}]
    if {$distance <= $across} {
      set x [expr {$x0 + ($x1 >= $x0 ? $distance : -$distance)}]
      set y $y0
    } else {
      set x $x1
      set rise [expr {$distance - $across}]
      set y [expr {$y0 + ($y1 >= $y0 ? $rise : -$rise)}]
    }
    set master $::trunk_buffer
    if {$::trunk_inverter ne "" && !($sink && $hop == $hops && $parity == 0)} {
      set master $::trunk_inverter
      set parity [expr {1 - $parity}]
    }
    set net [trunk_buffer ${name}_$hop $master $x $y $net]
  }
  if {$sink && $parity} {
    error "trunk: the branch $name ends inverted"
  }
  return [list $net $parity]
}

# the point just outside a partition's edge beside its clock pin, in um
proc pin_point {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  if {!$found} {
    lassign [[$inst findITerm core_clk] getBBox] x y
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set gap [expr {$::macro_halo + $::trunk_pin_gap}]
  set edges [list \
    [expr {abs($x - [ord::dbu_to_microns [$box xMin]])}] [list [expr {$x - $gap}] $y] \
    [expr {abs($x - [ord::dbu_to_microns [$box xMax]])}] [list [expr {$x + $gap}] $y] \
    [expr {abs($y - [ord::dbu_to_microns [$box yMin]])}] [list $x [expr {$y - $gap}]] \
    [expr {abs($y - [ord::dbu_to_microns [$box yMax]])}] [list $x [expr {$y + $gap}]]]
  set best ""
  foreach {distance point} $edges {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $point
    }
  }
  return $chosen
}

# put one more buffer in front of the driver of a net, and return it
proc pad_in_front {name driver_inst} {
  set block [ord::get_db_block]
  set input [$driver_inst findITerm A]
  set net [$input getNet]
  $input disconnect
  lassign [$driver_inst getLocation] x y
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_pad_buffer] $name]
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $net
  set pad_net [odb::dbNet_create $block ${name}_clk]
  $pad_net setSigType CLOCK
  [$pad findITerm Y] connect $pad_net
  $input connect $pad_net
  lappend ::trunk_insts $pad
  return $pad
}

# the instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "trunk: [$net getName] has no driving cell"
}

# the mean arrival at the top's own registers
proc register_arrival {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {![dict exists $::block_views $master]} {
      lappend arrivals [trunk_arrival $pin]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Build the trunk, hang each partition on its branch, and pad the early
# branches and the register tree so that every register of the top and of the
# partitions is clocked at the same time.
proc build_clock_trunk {pins out_dir} {
  set block [ord::get_db_block]
  set ::trunk_insts {}
  set port_net [[$block findBTerm core_clk] getNet]
  set register_loads {}
  foreach iterm [$port_net getITerms] {
    lappend register_loads $iterm
  }

  # start at the clock pin
  set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set port_x [ord::dbu_to_microns [$port_box xCenter]]
  set port_y [expr {max([ord::dbu_to_microns [$port_box yCenter]], [ord::dbu_to_microns [[$block getCoreArea] yMin]])}]
  set root_net [trunk_buffer trunk_root $::trunk_root_buffer $port_x $port_y $port_net]
  set nodes [dict create port [list $port_x $port_y $root_net 0]]

  # lay the branch points
  foreach node $::clock_trunk {
    lassign $node name parent x y
    lassign [dict get $nodes $parent] x0 y0 net parity
    lassign [trunk_path trunk_$name $x0 $y0 $x $y $net $parity 0] net parity
    dict set nodes $name [list $x $y $net $parity]
  }

  # run a branch to each partition
  foreach {inst_name parent} $::trunk_sinks {
    if {$inst_name ni $pins} {
      error "trunk: $inst_name is no partition of this level"
    }
    lassign [dict get $nodes $parent] x0 y0 net parity
    lassign [pin_point $inst_name] x y
    set branch [lindex [trunk_path trunk_[regsub -all {[^A-Za-z0-9]+} $inst_name _] $x0 $y0 $x $y $net $parity 1] 0]
    [[$block findInst $inst_name] findITerm core_clk] connect $branch
  }
  foreach inst_name $pins {
    if {[[[$block findInst $inst_name] findITerm core_clk] getNet] eq "NULL"} {
      error "trunk: $inst_name has no branch"
    }
  }

  # find the common register time
  estimate_parasitics -placement
  set internal [dict create]
  set target [register_arrival]
  foreach inst_name $pins {
    set master [[[$block findInst $inst_name] getMaster] getName]
    dict set internal $inst_name [block_insertion $master]
    set arrival [trunk_arrival [get_pins $inst_name/core_clk]]
    set target [expr {max($target, $arrival + [dict get $internal $inst_name])}]
  }

  # pad each early branch ahead of its last buffer
  set report [open $out_dir/trunk.txt w]
  foreach inst_name $pins {
    set last [net_driver [[[$block findInst $inst_name] findITerm core_clk] getNet]]
    set pads 0
    while {1} {
      estimate_parasitics -placement
      set arrival [trunk_arrival [get_pins $inst_name/core_clk]]
      set early [expr {$target - [dict get $internal $inst_name] - $arrival}]
      if {$early <= $::trunk_tolerance_ps || $pads >= $::trunk_pad_limit} {
        break
      }
      incr pads
      pad_in_front trunk_pad_[regsub -all {[^A-Za-z0-9]+} $inst_name _]_$pads $last
    }
    puts $report [format "%s pin %.1f ps, inside %.1f ps, registers at %.1f ps, %d pads" \
      $inst_name $arrival [dict get $internal $inst_name] [expr {$arrival + [dict get $internal $inst_name]}] $pads]
  }

  # delay the top's own register tree to the same time
  set pads 0
  if {[expr {$target - [register_arrival]}] > $::trunk_tolerance_ps} {
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_pad_buffer] trunk_pad_registers_1]
    $pad setLocation [ord::microns_to_dbu $port_x] [ord::microns_to_dbu [expr {$port_y + 2.0}]]
    $pad setPlacementStatus PLACED
    set register_net [odb::dbNet_create $block trunk_registers_clk]
    $register_net setSigType CLOCK
    foreach iterm $register_loads {
      $iterm disconnect
      $iterm connect $register_net
    }
    [$pad findITerm A] connect $port_net
    [$pad findITerm Y] connect $register_net
    lappend ::trunk_insts $pad
    set pads 1
    while {$pads < $::trunk_pad_limit} {
      estimate_parasitics -placement
      if {$target - [register_arrival] <= $::trunk_tolerance_ps} {
        break
      }
      incr pads
      set pad [pad_in_front trunk_pad_registers_$pads $pad]
    }
  }
  estimate_parasitics -placement
  set registers [register_arrival]
  puts $report [format "registers of the top at %.1f ps, %d pads" $registers $pads]
  puts $report [format "target %.1f ps, %d trunk buffers" $target [llength $::trunk_insts]]

  # keep repair off the trunk
  foreach inst $::trunk_insts {
    $inst setDoNotTouch 1
  }
  close $report
  puts "trunk: [string map {\n "; "} [string trim [read [set file [open $out_dir/trunk.txt]]]]]"
  close $file
}
