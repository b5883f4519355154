# Hand-off constraints

set level $::env(LEVEL)
set mode $::env(MODE)
set corner SS
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# read the slow corner's cells, the SRAMs and the blocks' views
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                 SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
  }
}
foreach library $::env(MACRO_LIBS) {
  read_liberty $library
}

# read the routed netlist and its parasitics
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# evaluate the mode's constraints on the built tree and write them out
# Every period, budget and reference pin is then a plain number or name, so
# the file needs neither the flow's environment nor its helper procedures.
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(OUTPUT)
puts "handoff: wrote $::env(OUTPUT) for $mode mode"
