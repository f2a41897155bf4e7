# Failing setup endpoints of a top stage, grouped by the units of their
# start and end points, in func mode at the slow corner.
# usage (from the project's root, with the flow's environment as
# mk/flow.mk sets it, FLOW_CORNERS=slow and FLOW_VIEWS set):
#   STAGE=5_1_global_route openroad -exit -no_init scripts/timing_groups.tcl
# Clocks are propagated and wires are estimated from placement, the same
# for every stage, so that stages and runs compare; the flow's own
# reports, from the global routes, read worse.
source [file dirname [info script]]/../flow/scripts/top_load.tcl
set ::clock_tree_built 1
if {![info exists ::env(STAGE)]} {
    utl::error FLW 120 "STAGE is not set"
}
load_stage $::env(STAGE)
read_constraints
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set groups {}
foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    regexp {^([^./]+)} $start -> start_unit
    regexp {^([^./]+)} $end -> end_unit
    set key "$start_unit -> $end_unit"
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 0.0 $slack $start $end]
    }
    lassign [dict get $groups $key] count total worst first_start first_end
    dict set groups $key [list [incr count] [expr {$total + $slack}] $worst $first_start $first_end]
}
set total 0.0
foreach path_end $ends {
    set total [expr {$total + [get_property $path_end slack]}]
}
puts [format "stage %s: %d failing endpoints, total negative slack %.1f ns" $::env(STAGE) [llength $ends] [expr {$total / 1000.0}]]
puts [format "%8s %12s %9s  %s" endpoints "TNS (ps)" "worst" "start unit -> end unit"]
set order [lsort -real -index 1 [lmap {key value} $groups {list $key [lindex $value 1]}]]
foreach item $order {
    set key [lindex $item 0]
    lassign [dict get $groups $key] count total worst
    puts [format "%8d %12.1f %9.1f  %s" $count $total $worst $key]
}

# the worst path of each group with two or more endpoints
foreach item $order {
    set key [lindex $item 0]
    lassign [dict get $groups $key] count total worst start end
    if {$count < 2} continue
    puts "\n=== $key"
    set from [get_pins -quiet $start]
    if {$from eq ""} { set from [get_ports -quiet $start] }
    if {$from eq ""} { set from [get_cells $start] }
    set to [get_pins -quiet $end]
    if {$to eq ""} { set to [get_ports $end] }
    report_checks -from $from -to $to -path_delay max -format full -fields {cap slew fanout} -digits 1
}
