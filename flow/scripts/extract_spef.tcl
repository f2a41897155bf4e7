# extraction of a saved stage in a session of its own
# extract_parasitics rewrites every wire that it reads and drops the
# detailed router's patches on the way: T16's detailed route held 76,321
# patches, the same database extracted in one session and written again
# held none, and T17's final database held 1,357, those of the nets routed
# after the last extraction. Without them sign-off's routing check found
# minimum-area markers on M2 across the die (S34's third part). A stage
# that saves its database reads the SPEF that this session writes.
source [file dirname [info script]]/[expr {$::env(LEVEL) eq "ebr_top" ? "top_load.tcl" : "load.tcl"}]

load_stage $::env(EXTRACT_STAGE)
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
