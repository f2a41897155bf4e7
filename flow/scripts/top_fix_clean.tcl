source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/route_changed.tcl

set ::clock_tree_built 1
load_stage 5_5_fix

# The nets on the fix route's markers are routed again, with every other
# wire held, as after the repair stage.
route_markers $build_dir/5_5_fix_drc.rpt $build_dir/5_6_fix_clean
save_stage 5_6_fix_clean
