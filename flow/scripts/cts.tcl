source [file dirname [info script]]/load.tcl

load_stage 3_place
read_constraints
set block [ord::get_db_block]

source [file dirname [info script]]/sram_clock.tcl
set sram_clock_pins [detach_sram_clocks $macro_masters]

# clock tree
# BUFx12 and wires on M5 keep the insertion delay low
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -repair_clock_nets

attach_sram_clocks $sram_clock_pins
global_connect
detailed_placement

# timing after the tree
# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# The delay cells are freed for hold repair, which the platform's list bars.
# Flat timing reads hold inside a partition a few picoseconds worse than
# the partition alone, so hold is repaired with 10 ps to spare.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement

# reports
estimate_parasitics -placement
stop_on_unconstrained
report_cells cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
utl::report "functional timing"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build_dir/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build_dir/4_cts_hold.rpt
save_stage 4_cts
