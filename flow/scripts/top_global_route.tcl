source [file dirname [info script]]/top_load.tcl

set ::clock_tree_built 1
load_stage 4_cts
read_constraints
set_propagated_clock [all_clocks]

# global routing
# The layers with pins keep a quarter of their tracks for the detailed
# router, M6 and M7 a tenth. The partitions block M1 to M5 over their whole
# outline, so every net across a bank runs on M6 or M7 there; with a quarter
# kept on them too, run T9's first pass overflowed 5,175 M7 edges over the
# west banks, mostly by one track. The top's own area is narrow beside the
# partitions, and a route that still overflows is kept, so that the
# detailed router and sign-off show where.
# The global router also blocks its highest layer wherever a block is
# obstructed on the layer below. With M7 highest, the partitions' M6 strap
# pairs closed M7 across the banks every 5.4 um, and the first pass
# overflowed 8,229 M7 edges there (run G1). M8 is therefore made the
# highest layer and given no tracks (run G3: no overflow, no route on M8).
# The detailed router stops at M7.
set_routing_layers -signal M2-M8 -clock M4-$signal_top_layer
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-$signal_top_layer 0.10
set_global_routing_layer_adjustment M8 1.0
pin_access
# Each round of extra passes stops at five: on run T9 the first route ran
# 57 passes in four rounds over 75 minutes and still overflowed 5,227
# edges, while run T7 routed with no violation from 1,670.
global_route -congestion_iterations 5 -congestion_report_file $build_dir/5_1_congestion.rpt -verbose -allow_congestion

# constraints on routed wires
# The SDC counts the port budgets from the register nearest the mean clock
# arrival, chosen when the file is read. Read before any parasitics, it
# chose on a tree without wires, and sign-off, which reads it on extracted
# wires, may choose another register. It is read again on each new
# estimate, before the repairs that use it.
proc reread_constraints {} {
    read_constraints
    set_propagated_clock [all_clocks]
}

# repair on routed wires
# The routes around and over the partitions are far longer than placement
# estimated (796 pins over the slew limit on run T3). repair_design takes
# about 20 minutes here: 35,000 of the 42,076 nets were done after 15.
# Extracted wires load the drivers more than this estimate: run T11 had 7
# pins over the slew limit on it and 185 at sign-off (run S19), so the
# repair keeps a 30% margin on slew and capacitance.
# test_mode is held by case analysis, which the resizer leaves alone, so
# it is released while the nets are repaired.
estimate_parasitics -global_routing
reread_constraints
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 30
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_1_congestion_design.rpt

estimate_parasitics -global_routing
reread_constraints

# setup repair
# Setup is repaired in functional mode on the routed wires, in three passes
# at most. On run T8's global route this took 435 s at three threads and
# brought the worst slack from -405 to -135 ps and the total from -93 to
# -0.3 ns. The resizer may not remove buffers: on run T12 its two setup
# repairs removed 11 and 6, and scan_in[6]'s net into bank 1 came out
# driven by one BUFx24 across 87 fF, with a slew of 1,636 ps at the bank's
# pin and a setup miss of 268.6 ps on this estimate.
# The repairs keep 30 ps of setup margin on this estimate: on run T14 the
# worst path read 0.0 ps here and -77.5 ps on the routed and repaired
# wires, and on T15 -66.0 ps, through two hold delay cells (259 ps) that
# the hold repair below had put on a path with no setup slack left.
set setup_margin 30
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin -max_passes 3 -repair_tns 100 -max_buffer_percent 10 -skip_buffer_removal
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}

# hold repair
# Hold is repaired with the scan enable free, so that shift paths get hold
# buffers too. The delay cells are freed only for hold repair: freed before
# repair_design, they served it as slow repeaters (an HB1 on a bank path
# that missed setup by 15 ps at sign-off, run S9).
# Run T11 met hold by 10 ps on this estimate and missed it by 24.7 ps at
# sign-off (S19, a capture register behind five delay cells of the tree).
# A wider margin is too slow here: on T12's global route, 30 ps put 6,695
# endpoints under repair, which was stopped unfinished after two hours,
# and 20 ps 3,826, unfinished after one hour; 10 ps (328 endpoints) took
# minutes.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
# The hold repair keeps the same setup margin, so that a hold miss on a
# path without it is left to the repair stage on extracted wires.
repair_timing -hold -hold_margin 10 -setup_margin $setup_margin -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_1_congestion_timing.rpt
check_placement

# setup repair after hold repair
# Hold buffers lengthen setup paths that share their nets: on run T11 a
# 143 ps HB4 on the core reset's fanout made it the second worst setup
# path at sign-off (-98.4 ps, S19). Setup is repaired once more, with the
# delay cells barred again so that it does not use them as repeaters, and
# again without removing buffers: on T12 this pass, free to remove them,
# took six out and left the worst slack at -268.6 ps, from -114.9 ps.
estimate_parasitics -global_routing
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin -max_passes 3 -repair_tns 100 -max_buffer_percent 5 -skip_buffer_removal
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_1_congestion_final.rpt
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
