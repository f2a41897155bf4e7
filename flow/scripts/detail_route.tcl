source [file dirname [info script]]/[expr {$::env(LEVEL) eq "ebr_top" ? "top_load.tcl" : "load.tcl"}]

load_stage 5_1_global_route

# detailed routing
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/5_2_antennas.rpt
if {![design_is_routed]} {
    utl::error FLW 90 "nets are left unrouted"
}
save_stage 5_2_route
