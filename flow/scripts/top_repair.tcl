source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/route_changed.tcl

set ::clock_tree_built 1
load_stage 5_2_route
set block [ord::get_db_block]

# parasitics of the routed wires
# The resizer uses parasitics read from a SPEF, not those extracted in the
# session, so they are written and read back for each corner.
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_repair_before.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_repair_before.spef
}
read_constraints
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -violators
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
utl::report "functional timing before the repairs"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}

# repairs
# Every placed cell is locked, so that only new and resized cells move,
# and the global router follows the edits.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
# Setup is repaired first, while every net is timed on its extracted
# wires. A net that a repair adds has no parasitics until it is routed
# (EST-0027, wire load models): on run T14 the slew repair's 48 buffers
# made the worst paths look met, and the setup repair saw +12.1 ps where
# the routed result was -77.4 ps. Threshold swaps come first, since they
# keep every pin shape and so every wire; sizing follows on what is left.
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin 20 -max_passes 5 -sequence vt_swap
repair_timing -setup -setup_margin 10 -max_passes 3 -skip_buffering -skip_buffer_removal -skip_gate_cloning
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}

# The global router follows the edits from here on. A net that the setup
# repair resized before it started is routed again all the same, since
# every touched net is connected anew. Started before the setup repair,
# it stopped the slew repair on a resized net (RSZ-0074).
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
global_route -start_incremental

# Only the repaired nets are routed again, so the margins are those of a
# route that differs little from the one extracted.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# A cell that only changed its threshold flavour keeps its place and its
# wires: the flavours differ in their implant layers alone.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location
    set now [[$inst getMaster] getName]
    set flavourless {_ASAP7_75t_(R|L|SL)$}
    if {$now ne $master && [regsub $flavourless $now {}] eq [regsub $flavourless $master {}]} {
        dict set before $name [list $now $location]
        incr swapped
    }
}
utl::report "repair: $swapped cells swapped to another threshold flavour in place"
set changed [place_changed $before]
utl::report "repair: [llength $changed] cells new or resized"

# routing of the repaired nets
route_touched [touched_nets $changed] $build_dir/5_3_repair
check_antennas -report_file $build_dir/5_3_antennas.rpt
save_stage 5_3_repair
