# Placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# restart from the floorplan
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC)
hold_unbuffered_nets 1
load_parasitic_model
bar_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# place once by wire length to order the scan chains
global_placement -density $place_density
stitch_scan_chains $scan_max_flops $scan_bucket $scan_no_tail

# place again with the chains in and timing weighed
global_placement -timing_driven -incremental -density $place_density

# drop the regions once their cells stand in them
# A region keeps every other cell out, so the buffers that repair adds to
# its nets would be pushed out to the nearest channel.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# repair slew, load and fanout
# The functional constraints hold scan_en by case analysis, which keeps its net
# out of repair, so the hold is lifted while the enable's buffer tree is built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
report_enable_tree
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# report placed timing
report_stage_timing $out_dir
report_design_area

# save the stage
write_db $out_dir/placed.odb
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v

# write the views that the parent places and times, for a partition
if {$write_views} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  write_timing_model -library_name $level $out_dir/$level.lib
}

# stop on endpoints that the constraints leave untimed
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  error "place: the constraints leave endpoints or clock pins untimed"
}
