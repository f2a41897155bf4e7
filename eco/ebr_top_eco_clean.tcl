source [file dirname [info script]]/../flow/scripts/top_load.tcl
source [file dirname [info script]]/../flow/scripts/route_changed.tcl
source [file dirname [info script]]/../flow/scripts/route_patches.tcl

set ::clock_tree_built 1
set build_dir [file normalize $::env(ECO_BUILD)]
load_stage 6_final

# The nets on the markers of an ECO route (ECO_ROUTE: the ECO stage's
# route, or the hold repair's hold_route) are routed again, with every
# other wire and its patches held (revision E3 on T15 kept 3 shorts on M2
# without this pass). It runs in a session of its own: in the ECO's
# session, after its route, the global router gave a marker's net a guide
# that missed two of its pins (DRT-0218, revision E4 on T16).
set route $::env(ECO_ROUTE)
if {[route_markers $build_dir/${route}_drc.rpt $build_dir/${route}_clean]} {
    write_db $build_dir/6_final.odb
    write_def $build_dir/6_final.def
    write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/6_final.v
}
