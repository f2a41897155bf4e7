source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/route_changed.tcl

set ::clock_tree_built 1
load_stage 5_3_repair

# The nets on the repair route's markers are routed again, with every
# other wire held.
route_markers $build_dir/5_3_repair_drc.rpt $build_dir/5_4_clean
save_stage 5_4_clean
