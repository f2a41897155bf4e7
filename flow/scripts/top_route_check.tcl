# rule check of the whole routed top
# The incremental routes of the repair and fix stages report the markers
# of the region that they route, against held neighbours lent to the
# router without their patches, and missed the markers that sign-off's
# routing check found (T19: one marker left at the router, 371 at
# sign-off, S36). This stage checks every wire of the die with the
# detailed router's checker, writes its markers as a report of the same
# form as the router's, and saves the database unchanged as its stage, so
# that the clean-up after it (top_check_clean.tcl) routes their nets again.
source [file dirname [info script]]/top_load.tcl

set ::clock_tree_built 1
load_stage $::env(CHECK_FROM)
set report $build_dir/$::env(CHECK_STAGE)_drc.rpt
file delete $report
drt::check_drc -output_file $report -marker_name route_check
# the checker writes its report, empty where it finds nothing
if {![file exists $report]} {
    utl::error FLW 185 "the rule check wrote no report"
}
set category [[ord::get_db_block] findMarkerCategory route_check]
set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set in [open $report]
set listed [regexp -all -line {^violation type:} [read $in]]
close $in
if {$listed != $count} {
    utl::error FLW 186 "the rule check holds $count markers, its report lists $listed"
}
utl::report "route check: $count markers on the die ($report)"
save_stage $::env(CHECK_STAGE)
