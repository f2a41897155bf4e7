# clean-up of the whole-die rule check
# The nets on the markers of the stage before (CLEAN_FROM) are routed again
# as in top_route_clean.tcl, but with the held nets' patches lent to the
# router beside their paths (route_patches.tcl), and the database is saved
# as CLEAN_STAGE.
source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/route_changed.tcl
source [file dirname [info script]]/route_patches.tcl

# A short left by the router lies on a cell's pins where two of its nets
# compete for access (T20: OA22x2 _58426_, between A2 and B2 after one
# route and between A1 and A2 after the next). Every signal net on the
# pins of the cells under a short is routed again with the marker's, as
# extra entries of a copy of the report.
proc short_cell_nets {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set in [open $report]
    set lines [split [read $in] \n]
    close $in
    set extra {}
    set type ""
    foreach line $lines {
        if {[regexp {^violation type:\s*(.*)$} $line -> type]} continue
        if {$type ne "Short"} continue
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} continue
        lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set bbox [$inst getBBox]
            if {[$bbox xMax] < $x1 || [$bbox xMin] > $x2 || [$bbox yMax] < $y1 || [$bbox yMin] > $y2} continue
            set nets [lmap iterm [$inst getITerms] {
                set net [$iterm getNet]
                expr {$net eq "NULL" || [$net getSigType] in {POWER GROUND} ? [continue] : "net:[$net getName]"}
            }]
            utl::report "short at [$inst getName]: [llength $nets] signal nets of its pins routed again"
            lappend extra "violation type: Short (cell pins)" "\tsrcs: [join $nets]" $line
        }
    }
    if {![llength $extra]} {
        return $report
    }
    set copy [file rootname $report]_cells.rpt
    set out [open $copy w]
    puts $out [join [concat $lines $extra] \n]
    close $out
    return $copy
}

set ::clock_tree_built 1
load_stage $::env(CLEAN_FROM)
route_markers [short_cell_nets $build_dir/$::env(CLEAN_FROM)_drc.rpt] $build_dir/$::env(CLEAN_STAGE)
save_stage $::env(CLEAN_STAGE)
