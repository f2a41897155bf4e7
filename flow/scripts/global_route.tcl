source [file dirname [info script]]/[expr {$::env(LEVEL) eq "ebr_top" ? "top_load.tcl" : "load.tcl"}]

set ::clock_tree_built 1
load_stage 4_cts
read_constraints
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# global routing
# Every layer keeps a quarter of its tracks for the detailed router.
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
set_global_routing_layer_adjustment M2-$signal_top_layer 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

# repair on routed wires
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
# Gate cloning in setup repair left the request queue's scan-enable nets
# 50 ps over the slew limit here in run S1, and 157 ps over at sign-off,
# whose extraction gives the vias their resistance. Slew is repaired again
# with a margin after it, and the setup repair that follows clones nothing.
# Sign-off read setup 6 ps worse than this stage, hence the setup margin.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_timing.rpt
check_placement

# reports
estimate_parasitics -global_routing
stop_on_unconstrained
report_cells global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
utl::report "functional timing"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build_dir/5_1_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build_dir/5_1_hold.rpt
write_guides $build_dir/5_1_route.guide
save_stage 5_1_global_route
