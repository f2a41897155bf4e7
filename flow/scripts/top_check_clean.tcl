# clean-up of the whole-die rule check
# The nets on the markers of the check stage (CLEAN_FROM) are routed again
# as in top_route_clean.tcl, but with the held nets' patches lent to the
# router beside their paths (route_patches.tcl), and the database is saved
# as CLEAN_STAGE.
source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/route_changed.tcl
source [file dirname [info script]]/route_patches.tcl

set ::clock_tree_built 1
load_stage $::env(CLEAN_FROM)
route_markers $build_dir/$::env(CLEAN_FROM)_drc.rpt $build_dir/$::env(CLEAN_STAGE)
save_stage $::env(CLEAN_STAGE)
