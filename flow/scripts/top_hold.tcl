# hold repair on the routed top
# The second fix stage repairs hold before the whole-die check and its
# clean-ups, which route hundreds of nets again; on T23 sign-off then read
# hold -16.5 ps at FF on 12 endpoints (S44), among them
# u_repl/tbl_rsp_data[6] to trepl_rsp_data[6], the path that the ECO
# revision's hold session on the same database repaired to +13.1 ps (E7).
# This stage times the routed wires after the port skew stage and its
# clean-up, extracted in a session of their own, at SS and FF with the scan
# enable free, and gives each endpoint under the margin a delay cell
# (hold_cells.tcl). The changed nets are routed again, and the clean-up
# stage after this one routes this route's markers once more.
source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/route_changed.tcl
source [file dirname [info script]]/route_patches.tcl
source [file dirname [info script]]/hold_cells.tcl
source [file dirname [info script]]/routed_timing.tcl

set ::clock_tree_built 1
set stage_from 5_13_skew_clean
set stage 5_14_hold
load_stage $stage_from
set block [ord::get_db_block]

# Flat timing read hold inside a partition and across its pins 4 to 6 ps
# worse than sign-off's view of the top (T23: -22.0 ps against -16.5 ps),
# so hold is repaired to 8 ps; setup keeps 5 ps.
set hold_margin 8
set setup_margin 5

time_routed $stage_from $build_dir/${stage}_before.spef

utl::report "before the hold repair, scan_en free"
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/${stage}_before_hold.rpt
set kept [repair_routed_hold $hold_margin $setup_margin top_hold $build_dir/$stage]
utl::report "hold: $kept delay cells kept"
check_placement
save_stage $stage
