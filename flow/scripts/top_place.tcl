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
# test_mode is held by case analysis, which the resizer leaves alone, so it
# is released while the nets are repaired and its net to the clock gates
# gets buffers as well.
proc repair_electrical {} {
    unset_case_analysis [get_ports test_mode]
    repair_design
    set_case_analysis 0 [get_ports test_mode]
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports test_mode]
repair_electrical

# timing repair at placement
# Legalizing the repaired cells leaves a few slews over the limit, which a
# second electrical pass takes back.
repair_timing -setup -repair_tns 100
global_connect
detailed_placement
estimate_parasitics -placement
repair_electrical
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
