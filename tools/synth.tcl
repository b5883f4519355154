# Synthesis of one level

# Arguments: top module, file list, constraints, output folder, macro cells and
# modules kept as black boxes (both lists may be empty).
lassign $argv top file_list sdc out_dir macros blackboxes
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Read the SS libraries, LVT first and the macros last
# The first library sets the units (ps and fF). Flops without a scan twin
# (DFFHQx4, DFFLQx4, DFFASRHQNx1) and the scan flops themselves stay out,
# since the flow swaps every flop for its SDFH twin after the floorplan. Flops
# and clock gates are LVT only. The thin xp and x1p cells are barred as in the
# platform.
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
foreach macro $macros {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
set barred {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}
if {[info exists ::env(SYNTH_ASYNC_FLOPS)] && $::env(SYNTH_ASYNC_FLOPS)} {
    # Reset synchronizers assert asynchronously and are no scan flops.
    set barred [lsearch -all -inline -not -exact $barred DFFASRHQNx1*]
}
read_liberty -dont_use $barred {*}$libraries

# Read the layout views for wire estimates
read_lef [glob $platform/lef/asap7_tech_*.lef]
read_lef {*}[glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_*.lef]
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Read the sources
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line] && ![string match //* $line]} {
        lappend sources $line
    }
}
close $channel
set boxes {}
foreach module $blackboxes {
    lappend boxes -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$sources

# Keep every register of the source
# Constant and equal registers stay as written and store the source's value,
# never its complement, so that sign-off's register check and the
# equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates
# ICGx2 drives about twice the flops of ICGx1, which halves the number of
# gated branches in the slice. The test enable (SE) is tied low here and
# joined to scan_en by the scan step of the flow.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 4

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc

# Time the ports from the registers' clock edge
# The constraints count port budgets from the mean clock arrival at the
# registers. A zero network latency stops synthesis from adding its own
# estimate of the tree to every output and taking it off every input.
set_clock_latency 0 [all_clocks]

# Leave room for placement
# Paths between registers are built 5% longer than the constraints say, so
# that the netlist keeps some slack after placement and repair.
set_layout_estimate -figures {derate 0.05}

# Synthesize and keep the stages for the equivalence check
# The hints file written last also names the keys that the job needs, such as
# clock_gates for the inferred gates.
synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_checks -format end -path_count 200 > $out_dir/endpoints.rpt
report_results
