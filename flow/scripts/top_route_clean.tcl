source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/route_changed.tcl

# clean-up of an incremental route
# The nets on the markers of the stage before (CLEAN_FROM) are routed again,
# with every other wire held, and the database is saved as CLEAN_STAGE. It
# serves the repair stage (5_4_clean), the fix stage (5_6_fix_clean) and
# the second fix (5_8_fix_second_clean). It runs in a session of its own:
# run T18 stopped with DRT-0218 (a guide not connected to its net) when the
# second fix took its markers in the session that routed them.
set ::clock_tree_built 1
load_stage $::env(CLEAN_FROM)
route_markers $build_dir/$::env(CLEAN_FROM)_drc.rpt $build_dir/$::env(CLEAN_STAGE)
save_stage $::env(CLEAN_STAGE)
