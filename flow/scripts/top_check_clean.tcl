# clean-up of the whole-die rule check
# The nets on the markers of the stage before (CLEAN_FROM) are routed again
# as in top_route_clean.tcl, but with the held nets' patches lent to the
# router beside their paths (route_patches.tcl), and the database is saved
# as CLEAN_STAGE.
source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/route_changed.tcl
source [file dirname [info script]]/route_patches.tcl

# The markers' nets are taken from a copy of the report, edited in two
# ways:
# - A short left by the router lies on a cell's pins where two of its nets
#   compete for access (T20: OA22x2 _58426_, between A2 and B2 after one
#   route and between A1 and A2 after the next). Every signal net on the
#   pins of the cells under a short is routed again with the marker's.
# - Clock nets keep their wires, and are held with their patches while
#   their neighbours on the markers are routed again. T20's clean-up routed
#   the clock nets on its markers again (among them the trunk
#   clknet_3_6__leaf_clk), the registers of u_table_engine were clocked
#   later, and the final stage read setup -3.2 ps and hold -4.9 ps at SS,
#   where T19 read +10.6 and +6.0 ps. A marker with clock nets alone stays.
proc marker_nets {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set in [open $report]
    set lines [split [read $in] \n]
    close $in
    set markers {}
    foreach line $lines {
        if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
            lappend markers [list $type {} {}]
        } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources] && [llength $markers]} {
            lset markers end 1 [lmap source [split [string trim $sources]] {
                expr {[string match net:* $source] ? $source : [continue]}
            }]
        } elseif {[regexp {^\s*bbox = } $line] && [llength $markers]} {
            lset markers end 2 $line
        }
    }
    set kept {}
    set shorts 0
    set clock_only 0
    foreach marker $markers {
        lassign $marker type nets bbox
        if {$type eq "Short" && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $bbox -> x1 y1 x2 y2]} {
            lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} continue
                set box [$inst getBBox]
                if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        lappend nets net:[$net getName]
                    }
                }
                utl::report "short at [$inst getName]: the signal nets of its pins are routed again"
                incr shorts
            }
        }
        set signal {}
        foreach source [lsort -unique $nets] {
            set net [$block findNet [string range $source 4 end]]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} [string range $source 4 end]]]
            }
            if {$net eq "NULL"} {
                utl::error FLW 187 "marker net $source is not in the database"
            }
            if {[$net getSigType] ne "CLOCK"} {
                lappend signal $source
            }
        }
        if {![llength $signal]} {
            incr clock_only
            continue
        }
        lappend kept "violation type: $type" "\tsrcs: [join $signal]" $bbox
    }
    utl::report "[llength $markers] markers in $report: $shorts cells under shorts, $clock_only markers of clock nets alone left as they are"
    set copy [file rootname $report]_signal.rpt
    set out [open $copy w]
    puts $out [join $kept \n]
    close $out
    return $copy
}

set ::clock_tree_built 1
load_stage $::env(CLEAN_FROM)
route_markers [marker_nets $build_dir/$::env(CLEAN_FROM)_drc.rpt] $build_dir/$::env(CLEAN_STAGE)
save_stage $::env(CLEAN_STAGE)
