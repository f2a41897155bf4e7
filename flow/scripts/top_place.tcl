source [file dirname [info script]]/top_load.tcl

load_stage 3_global
set block [ord::get_db_block]
source [file dirname [info script]]/top_stitch.tcl
global_connect
read_constraints

# every endpoint constrained, every supply pin on its net
stop_on_unconstrained
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 41 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

# ports and electrical repair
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
report_checks -path_delay max -group_path_count 200 -format end > $build_dir/3_placed_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build_dir/3_placed_paths.rpt
save_stage 3_placed
