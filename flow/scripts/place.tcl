source [file dirname [info script]]/load.tcl

load_stage 3_1_global_place
read_constraints
set block [ord::get_db_block]

# ports and electrical repair
# every port switches through a buffer of its own
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect
detailed_placement
estimate_parasitics -placement

# timing repair at placement
repair_timing -setup -repair_tns 100
global_connect
detailed_placement
check_placement

# reports
estimate_parasitics -placement
stop_on_unconstrained
foreach net {VDD VSS} {
    check_power_grid -net $net
}
report_cells place
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::report "flow timing, scan enable free"
report_worst_slack -max
report_tns

# functional timing, with the scan enable held low as in the func mode
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
utl::report "functional timing"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 200 -format end > $build_dir/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build_dir/3_place_paths.rpt
save_stage 3_place
