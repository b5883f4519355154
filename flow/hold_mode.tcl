# Hold repair in a further mode

source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(STAGE_DIR)
set mode $::env(MODE)

# restart from the clock tree
read_db $out_dir/cts.odb
define_corner_scenes {SS FF}
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
load_parasitic_model
set_wire_rc -clock -layer M5
bar_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# time every register
# A clock gate whose test enable is held high passes no edge in the timer,
# so scan_en is left free. Both inputs of each scan mux are then timed, the
# functional ones with the same clocks, latencies and hold uncertainty.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold_${mode}_before.rpt

# repair hold with the delay cells freed
# The functional constraints leave the reset ports' removal in test mode and
# the shift paths untimed.
set hold_margin_ps 5
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose

# report and save
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold_${mode}.rpt
puts [format "hold_mode: %s hold slack %.1f ps" $mode [expr {[sta::worst_slack_cmd min] / [sta::unit_scale time]}]]
write_db $out_dir/cts.odb
