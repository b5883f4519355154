# Hold cells of the top, timed flat

proc setting {name} {
  if {![info exists ::env($name)]} {
    error "hold cells flat: set $name"
  }
  return $::env($name)
}
set corner [setting CORNER]
set mode [setting MODE]
set out_dir [setting OUT_DIR]
set platform_dir [setting PLATFORM_DIR]
set name [string tolower $corner]

# read the kit's cells and SRAMs
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set srams {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
foreach sram $srams {
  read_lef $platform_dir/lef/$sram.lef
}
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                 SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
  }
}
foreach sram $srams {
  read_liberty $lib_dir/$sram.lib
}

# link the top with the partitions' routed netlists
foreach level {txg_slice txg_req txg_top} {
  read_verilog build/$level/final/$level.v
}
link_design -hier txg_top

# read every level's parasitics
read_spef build/txg_top/final/txg_top.$name.spef
read_spef -path u_req build/txg_req/final/txg_req.$name.spef
foreach copy {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $copy build/txg_slice/final/txg_slice.$name.spef
}
set ::clock_tree_built 1
read_sdc constraints/txg_top.$mode.sdc
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set units [sta::unit_scale time]
puts [format "hold cells flat: %s/%s worst hold slack %.1f ps" $mode $corner \
  [expr {[sta::worst_slack_cmd min] / $units}]]

report_checks -path_delay min -digits 1 -group_path_count 3

# write the worst flat hold path through each of the top's hold cells
set file [open $out_dir/txg_top.$mode.$name.flat.tsv w]
puts $file "cell\tendpoint\tstart\tslack_ps"
set cells [get_cells -filter "name =~ hold*" hold*]
set done 0
foreach cell $cells {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set paths [find_timing_paths -path_delay min -through $output -group_path_count 1]
  if {$paths eq {}} {
    puts $file "[get_name $cell]\t-\t-\tnone"
  } else {
    set path_end [lindex $paths 0]
    puts $file [join [list [get_name $cell] [get_full_name [$path_end pin]] [get_full_name [$path_end startpoint]] \
      [format %.1f [expr {[$path_end slack] / $units}]]] \t]
  }
  incr done
  if {$done % 1000 == 0} {
    puts "hold cells flat: timed $done of [llength $cells]"
  }
}
close $file
puts "hold cells flat: wrote $mode/$corner"
