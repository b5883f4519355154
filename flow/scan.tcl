# Scan flop swap and chain stitching

# name the scan twin of a flop master, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive flavor]} {
    return SDF${edge}x${drive}_$flavor
  }
  return ""
}

# tell whether a name matches any of some patterns
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# find a port's net, making one if the port is unconnected
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# find an output pin's net, making one if it is unconnected
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The kit's scan flops have more pins than the plain ones, so each flop is rebuilt
# under its own name rather than swapped in place.
proc swap_scan_flops {exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]

  # rebuild each plain flop as its scan twin, SE on scan_en
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![$master isSequential] || [$master isBlock] || [regexp {^(SDF|ICG)} [$master getName]]} {
      continue
    }
    if {[matches_any $exclude $name] || [regexp {^(DHL|DLL)} [$master getName]]} {
      incr kept
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      error "scan: $name is a [$master getName], which has no scan twin"
    }
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
  }

  # Synthesis ties the test enable of its clock gates low, so the gates are
  # joined to scan_en here and open during shift.
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pin [$inst findITerm SE]
      set tie [$pin getNet]
      $pin disconnect
      $pin connect $enable
      remove_idle_tie $tie
      incr gates
    }
  }
  global_connect
  puts "scan: $swapped flops swapped for scan flops, $kept left as they are, $gates clock gates on scan_en"
}

# remove a tie cell and its net once nothing reads them
proc remove_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# follow a clock pin back through buffers, inverters and gates to its source
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set next ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set pin_name [[$pin getMTerm] getName]
        if {$pin_name in {CLK A}} {
          set next [$pin getNet]
        }
      }
    }
    if {$next eq ""} {
      return [$driver getName]
    }
    set net $next
  }
  return [$net getName]
}

# split flops into parts of near equal size by cutting the longer side of their box
proc split_flops {flops parts} {
  if {$parts == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $flops]
  set low_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $low_parts / $parts}]
  return [concat [split_flops [lrange $sorted 0 $cut-1] $low_parts] \
                 [split_flops [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# order flops by going each time to the nearest one left, from a start point
proc nearest_order {flops x y bucket} {
  array set grid {}
  foreach flop $flops {
    lappend grid([expr {[lindex $flop 0] / $bucket}],[expr {[lindex $flop 1] / $bucket}]) $flop
  }
  set left [llength $flops]
  set order {}
  while {$left > 0} {
    set column [expr {$x / $bucket}]
    set row [expr {$y / $bucket}]
    set best ""
    for {set ring 0} {$best eq "" || $ring * $bucket <= $best_distance + $bucket} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $ring || ![info exists grid($i,$j)]} {
            continue
          }
          foreach flop $grid($i,$j) {
            set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $flop
              set best_distance $distance
              set best_key $i,$j
            }
          }
        }
      }
    }
    set bucket_flops $grid($best_key)
    set grid($best_key) [lreplace $bucket_flops [lsearch -exact $bucket_flops $best] [lsearch -exact $bucket_flops $best]]
    if {$grid($best_key) eq {}} {
      unset grid($best_key)
    }
    lappend order $best
    lassign $best x y
    incr left -1
  }
  return $order
}

# Each clock gets its own chains, in proportion to its flops. A clock's flops are
# cut into compact groups, and each group is joined nearest first from its scan
# input, since the shift hops are timed in every mode.
proc stitch_scan_chains {max_flops bucket no_tail} {
  set block [ord::get_db_block]
  set ports [chain_ports]
  set chains [llength $ports]
  if {$chains == 0} {
    error "scan: the netlist has no scan_in port of its own"
  }

  # group the scan flops by clock
  set domains {}
  set total 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend domains [clock_source [$inst findITerm CLK]] [list $x $y [$inst getName]]
    incr total
  }
  if {$total > $chains * $max_flops} {
    error "scan: $total flops do not fit $chains chains of $max_flops"
  }

  # share the chains among the clocks, the spare ones to the largest
  set sizes {}
  foreach source [lsort [dict keys $domains]] {
    lappend sizes [list [llength [dict get $domains $source]] $source]
  }
  set sizes [lsort -integer -decreasing -index 0 $sizes]
  set shares {}
  set given 0
  foreach size $sizes {
    lassign $size count source
    set share [expr {max(int(ceil(double($count) / $max_flops)), $chains * $count / $total)}]
    dict set shares $source $share
    incr given $share
  }
  if {$given > $chains} {
    error "scan: the clocks need $given chains, the ports give $chains"
  }
  foreach size $sizes {
    if {$given < $chains} {
      dict incr shares [lindex $size 1]
      incr given
    }
  }

  # join each group from its scan input to its scan output
  # The clocks go in name order, so that the top's chain 0 is the one on
  # apb_clk, which its constraints time against that clock.
  set chain 0
  set bucket_dbu [ord::microns_to_dbu $bucket]
  foreach source [lsort [dict keys $domains]] {
    foreach group [split_flops [dict get $domains $source] [dict get $shares $source]] {
      set port_in [lindex $ports $chain]
      set port_out [string map {scan_in scan_out} $port_in]
      set pin [[lindex [[$block findBTerm $port_in] getBPins] 0] getBBox]
      set members [nearest_order $group [$pin xCenter] [$pin yCenter] $bucket_dbu]

      # end the chain on the flop nearest its scan output
      # The walk from the input ends wherever the group ends, and the wire
      # from there to the output pin is timed in the functional mode too. A
      # synchronizer's first stage never ends a chain.
      set pin [[lindex [[$block findBTerm $port_out] getBPins] 0] getBBox]
      set tail -1
      for {set index 0} {$index < [llength $members]} {incr index} {
        lassign [lindex $members $index] x y name
        set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
        if {![matches_any $no_tail $name] && ($tail < 0 || $distance < $tail_distance)} {
          set tail $index
          set tail_distance $distance
        }
      }
      if {$tail >= 0} {
        set members [linsert [lreplace $members $tail $tail] end [lindex $members $tail]]
      }
      set previous [port_net $port_in]
      foreach member $members {
        set inst [$block findInst [lindex $member 2]]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
      }
      if {[matches_any $no_tail [$inst getName]]} {
        error "scan: chain $chain would end on [$inst getName]"
      }
      release_port $port_out
      [$block findBTerm $port_out] connect $previous
      puts "scan: chain $chain has [llength $members] flops on $source"
      incr chain
    }
  }
}

# list the scan inputs that feed no hardened block, in bit order
proc chain_ports {} {
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in(\[(\d+)\])?$} [$bterm getName] -> - index]} {
      continue
    }
    set net [$bterm getNet]
    set inner 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set inner 1
        }
      }
    }
    if {!$inner} {
      lappend ports [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  return [lmap port [lsort -integer -index 0 $ports] {lindex $port 1}]
}

# free a scan output from what drives it in the netlist
proc release_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  remove_idle_tie $net
}

# count the buffers that drive the scan enable
proc report_enable_tree {} {
  set nets [list [port_net scan_en]]
  set buffers 0
  set widest 0
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        incr buffers
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "scan: scan_en drives $buffers buffers, the widest net has $widest loads"
}
