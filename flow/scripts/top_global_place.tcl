source [file dirname [info script]]/top_load.tcl

load_stage 2_grid
read_constraints

# global placement
# The chains are stitched in the next stage, so their SI pins are still
# open here and the timing setup is not yet complete.
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
global_placement -density $place_density -timing_driven
global_connect

# reports
estimate_parasitics -placement
report_cells global_place
utl::report "flow timing, scan enable free"
report_worst_slack -max
report_tns
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
utl::report "functional timing"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build_dir/3_global_paths.rpt
save_stage 3_global
