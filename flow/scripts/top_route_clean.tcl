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

if {[dict size $touched]} {
    set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
    global_route -start_incremental
    route_touched $touched $build_dir/5_4_clean
}
save_stage 5_4_clean
