source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/route_changed.tcl

set ::clock_tree_built 1
load_stage 5_3_repair
set block [ord::get_db_block]

# nets of the repair route's markers
# The repair routes its nets around wires that it may not move, and leaves
# a short where a held wire is in the way (run T14: 11 on M2). Both nets of
# each marker are routed again, now with every other wire held.
set touched {}
set in [open $build_dir/5_3_repair_drc.rpt]
foreach line [split [read $in] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            utl::error FLW 160 "marker net $name is not in the database"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
close $in
utl::report "[dict size $touched] nets on the repair route's markers"

# The incremental global router routed none of these nets again, since
# the repair stage had taken the held nets' guides. They lose their wires,
# which the global router would keep, and every net is routed globally
# afresh, of which only the markers' nets keep their guides.
if {[dict size $touched]} {
    foreach net [dict values $touched] {
        odb::dbWire_destroy [$net getWire]
    }
    global_route_afresh $build_dir/5_4_congestion.rpt
    foreach net [dict values $touched] {
        if {![llength [$net getGuides]]} {
            utl::error FLW 161 "[$net getName] has no global route"
        }
    }
    detail_route_touched $touched $build_dir/5_4_clean
}
save_stage 5_4_clean
