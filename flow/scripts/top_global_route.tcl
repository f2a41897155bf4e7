source [file dirname [info script]]/top_load.tcl

set ::clock_tree_built 1
load_stage 4_cts
read_constraints
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# global routing
# Every layer keeps a quarter of its tracks for the detailed router. The
# top's own area is narrow beside the partitions, and a route that still
# overflows is kept, so that the detailed router and sign-off show where.
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
set_global_routing_layer_adjustment M2-$signal_top_layer 0.25
pin_access
global_route -congestion_iterations 15 -congestion_report_file $build_dir/5_1_congestion.rpt -verbose -allow_congestion

# No repair follows global routing at the top. On run T3 repair_design
# made no visible progress in 15 minutes on 42,076 nets, with or without a
# slew margin; the clock tree stage has repaired slew and hold (10 ps
# margin) on placement estimates, and sign-off reads the routed result.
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
