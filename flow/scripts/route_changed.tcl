# incremental routing of a routed top
# Used after global_route -start_incremental and the edits. The nets in
# touched lose their wires and are routed again; every other signal net
# keeps the wires that it has.

proc touched_nets {cells {nets {}}} {
    set touched {}
    foreach net $nets {
        dict set touched [$net getName] $net
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    return $touched
}

# The detailed router routes every net that it reads with guides again,
# which at the top took 22 GB before its first pass ended (run E1). Every
# signal net that keeps its wires is therefore lent to the router as a
# special net, its wires copied as special shapes that it routes around,
# and its own wires are detached meanwhile and put back after the route.
# Held nets lose their global route guides, which only the router reads.
proc hold_wires {touched} {
    set held {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    set box [$via getBBox]
                    odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                        [expr {[$shape yMin] - [$box yMin]}] NONE
                } else {
                    # The router reads a special box of shape type NONE as a
                    # segment and extends both its ends by half the width
                    # again, so it missed corner spacing against held line
                    # ends within 9 nm. A stripe is read at its own size.
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] STRIPE
                }
            }
        }
        $wire detach
        $net clearGuides
        $net setSpecial
        lappend held [list $net $wire $swire]
    }
    return $held
}

# the routing stage's layers and adjustments, for a route of every net
proc global_route_afresh {report} {
    global signal_top_layer
    set_routing_layers -signal M2-M8 -clock M4-$signal_top_layer
    set_global_routing_layer_adjustment M2-M5 0.25
    set_global_routing_layer_adjustment M6-$signal_top_layer 0.10
    set_global_routing_layer_adjustment M8 1.0
    global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $report
    set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
}

proc route_touched {touched report_prefix} {
    # A net whose only change is a moved port pin is not seen by the
    # global router, so one of its cell pins is connected again.
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental -allow_congestion -congestion_report_file ${report_prefix}_congestion.rpt
    utl::report "[dict size $touched] nets routed again"

    # The incremental global router passes over a net whose guides an
    # earlier incremental route took away, so then every net is routed
    # globally afresh, as the routing stage routes them.
    set unrouted [lmap net [dict values $touched] {expr {[llength [$net getGuides]] ? [continue] : $net}}]
    if {[llength $unrouted]} {
        utl::warn FLW 157 "[llength $unrouted] nets have no incremental global route; every net is routed globally again"
        route_afresh $unrouted ${report_prefix}_congestion_afresh.rpt
    }
    require_guides [dict values $touched] 156 "after the edits"
    detail_route_touched $touched $report_prefix
}

# The nets lose their wires, and every net is routed globally afresh.
proc route_afresh {nets report} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route_afresh $report
}

proc require_guides {nets code when} {
    foreach net $nets {
        if {![llength [$net getGuides]]} {
            utl::error FLW $code "[$net getName] has no global route $when"
        }
    }
}

proc detail_route_touched {touched report_prefix} {
    set held [hold_wires $touched]
    utl::report "[llength $held] nets held"

    # The router writes pin access back for every pin, and crashed doing
    # so on the stored access points, so they are cleared first.
    set block [ord::get_db_block]
    set cleared {}
    foreach inst [$block getInsts] {
        set key "[[$inst getMaster] getName] [$inst getPinAccessIdx]"
        if {![dict exists $cleared $key]} {
            [$inst getMaster] clearPinAccess [$inst getPinAccessIdx]
            dict set cleared $key 1
        }
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }

    detailed_route -output_drc ${report_prefix}_drc.rpt -droute_end_iter 20 -verbose 1
    foreach entry $held {
        lassign $entry net wire swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
    if {![design_is_routed]} {
        utl::error FLW 153 "nets are left unrouted after the edits"
    }
}

# nets on the markers of a detailed route
# An incremental route routes its nets around wires that it may not move,
# and leaves a short where a held wire is in the way (run T14's repair
# stage: 11 on M2; the ECO revision E3: 3). Both nets of each marker lose
# their wires and are routed again, now with every other wire held. The
# incremental global router would route none of them again, since the
# earlier route took the held nets' guides, so every net is routed
# globally afresh, of which only the markers' nets keep their guides.
proc route_markers {drc_report report_prefix} {
    set block [ord::get_db_block]
    set touched {}
    set in [open $drc_report]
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
    utl::report "[dict size $touched] nets on the markers of $drc_report"
    if {![dict size $touched]} {
        return 0
    }
    route_afresh [dict values $touched] ${report_prefix}_congestion.rpt
    require_guides [dict values $touched] 161 "after its wires were destroyed"
    detail_route_touched $touched $report_prefix
    return [dict size $touched]
}

# the SPEF of a saved stage, extracted in a session of its own (see
# extract_spef.tcl), so that this session's wires keep their patches
proc extract_apart {stage spef} {
    global root
    set ::env(EXTRACT_STAGE) $stage
    set ::env(EXTRACT_SPEF) $spef
    set log [file rootname $spef].log
    set openroad [info nameofexecutable]
    if {$openroad eq ""} {
        set openroad openroad
    }
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    if {[catch {exec $openroad -exit -no_init -threads $threads $root/flow/scripts/extract_spef.tcl >& $log} message]} {
        utl::error FLW 172 "the extraction of $stage failed ($message); see $log"
    }
    if {![file readable $spef]} {
        utl::error FLW 173 "the extraction of $stage wrote no $spef; see $log"
    }
    utl::report "$stage extracted apart into $spef"
}
