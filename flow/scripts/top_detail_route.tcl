source [file dirname [info script]]/top_load.tcl

load_stage 5_1_global_route

# detailed routing
# The top's global route may still overflow, so the router stops after 20
# passes and leaves what it could not clear to the routing check.
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -droute_end_iter 20 -verbose 1
if {![design_is_routed]} {
    utl::error FLW 90 "nets are left unrouted"
}
save_stage 5_2_route
