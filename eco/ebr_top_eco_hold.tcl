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
source [file dirname [info script]]/../flow/scripts/routed_timing.tcl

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
time_routed $stage $eco_dir/hold_before.spef

# scan_en is left free, so that shift and capture paths are both timed
report_ports "before the hold repair, scan_en free"
set kept [repair_routed_hold $hold_margin $setup_margin eco_hold $eco_dir/hold_route]
report_ports "after the hold repair and its route (new nets not extracted), scan_en free"

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $eco_dir/6_final.v
