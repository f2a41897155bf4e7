source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/route_changed.tcl

set ::clock_tree_built 1
load_stage 5_2_route
set block [ord::get_db_block]

# parasitics of the routed wires
# The resizer uses parasitics read from a SPEF, not those extracted in the
# session, so they are written and read back for each corner.
set_cut_resistance
extract_apart 5_2_route $build_dir/5_3_repair_before.spef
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
# Every placed cell is locked, so that only new and resized cells move.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# The global router follows the edits from here on. Started after the
# first repair instead, it crashed on the first threshold swap.
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
global_route -start_incremental

# Only the repaired nets are routed again, so the margins are those of a
# route that differs little from the one extracted.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# Setup is repaired by threshold swaps alone, which keep every pin shape
# and so every wire and its extracted parasitics. A resized cell's nets
# are routed again around the held wires, and on run T14 such detours
# took back what sizing had gained (OR3x1 to OR3x2 on the worst path,
# -72.6 ps before the repair and -77.4 ps after it).
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin 20 -max_passes 5 -sequence vt_swap
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}
# The scan enable's hold paths read worse at sign-off than on this
# extraction: on run T15 the final stage read every hold path at +4.8 ps or
# more, where sign-off found scan_en to SE pins at -6.0 ps in shift (run
# S30) and the own flat timing at -26.9 ps. Its minimum budget is lowered
# by 20 ps for this hold repair alone. In func scan_en is held at 0 at
# sign-off, and in shift its paths have 10 ns for setup.
set_input_delay {*}$::core -min -20 [get_ports scan_en]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_input_delay {*}$::core -min 0 [get_ports scan_en]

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

# slew on the new nets
# The hold buffers' nets are not in the extraction, and the resizer reads
# them without wires (EST-0027). On run T15 a hold buffer drove three
# gate clones at 408 ps of slew at sign-off (S30, 6 pins over 320 ps).
# Slew and capacitance are repaired once more on placement estimates, with
# every cell locked again but the new and resized ones. Tried on T15's
# detailed route, the estimates put 13 pins over the limit, 12 of them
# on one hold buffer's net to SE pins (338 ps), and the repair, with its
# margin, added 24 buffers on 23 nets.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
set changed [place_changed $before]
utl::report "repair: [llength $changed] cells new or resized"

# routing of the repaired nets
route_touched [touched_nets $changed] $build_dir/5_3_repair
check_antennas -report_file $build_dir/5_3_antennas.rpt
save_stage 5_3_repair
