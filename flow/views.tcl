# Partition views

source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(STAGE_DIR)
set corner $::env(CORNER)
file mkdir $out_dir

# time this corner alone
# A session with several corners gives every view the slow corner's
# clock-to-output, which would hide hold misses at the top.
set lib_dir $platform_dir/lib/NLDM
if {$corner ne "SS"} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                   SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
    }
  }
}
set libs [lmap lib [get_libs *_${corner}_nldm_*] {get_name $lib}]
set macro_libs [lmap lib [get_libs -quiet $macro_masters] {get_name $lib}]

# time a hardened block with its own view of this corner
set name [string tolower $corner]
foreach block [dict keys $block_views] {
  if {$corner ne "SS"} {
    read_liberty [dict get $block_views $block]/${block}_$name.lib
  }
  lappend macro_libs ${block}_$name
}
define_scene [string tolower $corner] -liberty [concat $libs $macro_libs]

# copy the constraints without the input drivers
# The driving cell of the clock port would be counted into every arc of the
# model, so the parent's own tree and drivers time the pins instead.
foreach source [glob constraints/$level.*.sdc] {
  set file [open $source]
  set text [read $file]
  close $file
  set file [open $out_dir/[file tail $source] w]
  puts -nonewline $file [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
  close $file
}

# read the routed level and its parasitics
# The SPEF is read again behind the constraints, since the port loads that
# they set are timed wrongly until it is.
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $out_dir/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# write the timing view, and the abstract once
write_timing_model -library_name ${level}_$name $out_dir/${level}_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
puts "views: wrote the $corner view of $level"
