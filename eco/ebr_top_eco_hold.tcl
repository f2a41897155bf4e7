# hold repair of the ECO revision on its routed wires
# The ECO stage repairs setup on estimated wires, with every path that does
# not start or end at a port false. The egress registers' scan paths run
# from QN straight to the next register's SI pin, on nets that the ECO
# routes again, and sign-off read hold misses there at FF: -1.2 ps on E5
# (S35), and the flow's timing read -4.0 ps on E6. This session times the
# routed ECO revision on its own extraction, with every path, and puts a
# delay cell in front of each hold endpoint under the margin; the changed
# nets are routed again, and the clean-up after it routes that route's
# markers once more.
source [file dirname [info script]]/../flow/scripts/top_load.tcl
source [file dirname [info script]]/port_timing.tcl
source [file dirname [info script]]/../flow/scripts/route_changed.tcl
source [file dirname [info script]]/../flow/scripts/route_patches.tcl
source [file dirname [info script]]/../flow/scripts/hold_cells.tcl

set ::clock_tree_built 1
set sdc_file $root/constraints/ebr_top_eco.sdc
set eco_dir [file normalize $::env(ECO_BUILD)]
set base_dir $build_dir
set build_dir $eco_dir
load_stage 6_final
set block [ord::get_db_block]

# The flow's hold slack read sign-off's within 0.1 ps on T19 (+3.25 ps
# against +3.2 ps at FF, S36).
set hold_margin 5
set setup_margin 5

# extraction in a session of its own, which keeps this session's patches;
# the extraction session reads stages from the base's folder
set stage ../[file tail $eco_dir]/6_final
if {[file normalize $base_dir/$stage.odb] ne "$eco_dir/6_final.odb"} {
    utl::error FLW 192 "the ECO database is not beside the base's folder: $eco_dir"
}
set_cut_resistance
extract_apart $stage $eco_dir/hold_before.spef
read_parasitics $eco_dir/hold_before.spef
read_constraints
set_propagated_clock [all_clocks]

# scan_en is left free, so that shift and capture paths are both timed
report_ports "before the hold repair, scan_en free"
set margins {}
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    dict set margins [get_full_name [get_property $path endpoint]] $hold_margin
}
utl::report "hold: [dict size $margins] endpoints under $hold_margin ps"

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
global_route -start_incremental
set kept [insert_hold_cells $margins $setup_margin eco_hold]
report_ports "after the hold repair, before routing, scan_en free"
set changed [place_changed $before]
utl::report "eco hold: [llength $changed] cells added"
if {[llength $changed]} {
    route_touched [touched_nets $changed] $eco_dir/hold_route
} else {
    global_route -end_incremental
    set out [open $eco_dir/hold_route_drc.rpt w]
    close $out
}

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $eco_dir/6_final.v
