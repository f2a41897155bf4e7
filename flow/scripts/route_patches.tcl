# held wires with their patches
# hold_wires (route_changed.tcl) lends each held net to the router as
# special shapes copied through the wire path iterator, which leaves out
# the detailed router's patches (the RECT entries of a wire). An incremental
# route then saw the held paths alone and routed its nets against the
# patches: sign-off's routing check read 371 rule violations on T19 (S36),
# most of them corner spacing between a net that a repair or fix stage
# routed and a held neighbour's patch. The patches are read from a DEF of
# the database, which writes them as points with a RECT offset, and are
# copied as special shapes beside the paths. Sourced after
# route_changed.tcl, this file replaces its hold_wires.

# patches of every routed net in a DEF, as a dict of net name (without
# the DEF's escapes) to a list of {layer xMin yMin xMax yMax} in database
# units
proc def_patches {def_file} {
    set block [ord::get_db_block]
    set in [open $def_file]
    set patches {}
    set section ""
    set net ""
    set count 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units]} {
            if {$units != [$block getDefUnits]} {
                close $in
                utl::error FLW 180 "$def_file: DEF units $units differ from the database's [$block getDefUnits]"
            }
            continue
        }
        if {[regexp {^\s*NETS\s+\d+\s*;} $line]} {
            set section nets
            continue
        }
        if {[regexp {^\s*END\s+NETS} $line]} {
            set section ""
            continue
        }
        if {$section ne "nets"} continue
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            set net [string map {\\ {}} $name]
        }
        if {[string first RECT $line] < 0} continue
        # a tapered wire's patch is written with TAPER after its layer
        if {![regexp {(?:NEW|ROUTED|FIXED|COVER)\s+(\S+)(?:\s+TAPER)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*;?\s*$} \
                  $line -> layer x y x1 y1 x2 y2]} {
            close $in
            utl::error FLW 181 "$def_file: a patch line that is not read: $line"
        }
        if {$net eq ""} {
            close $in
            utl::error FLW 182 "$def_file: a patch before the first net: $line"
        }
        dict lappend patches $net [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        incr count
    }
    close $in
    if {$section ne ""} {
        utl::error FLW 183 "$def_file: the NETS section does not end"
    }
    utl::report "$count patches on [dict size $patches] nets in $def_file"
    return $patches
}

rename hold_wires hold_wire_paths
proc hold_wires {touched} {
    set tech [ord::get_db_tech]
    close [file tempfile def_file held_wires.def]
    write_def $def_file
    set patches [def_patches $def_file]
    file delete $def_file
    set held [hold_wire_paths $touched]
    set copied 0
    foreach entry $held {
        lassign $entry net wire swire
        set key [string map {\\ {}} [$net getName]]
        if {![dict exists $patches $key]} continue
        foreach patch [dict get $patches $key] {
            lassign $patch name x1 y1 x2 y2
            set layer [$tech findLayer $name]
            if {$layer eq "NULL"} {
                utl::error FLW 184 "patch layer $name of [$net getName] is not in the technology"
            }
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
            incr copied
        }
    }
    utl::report "$copied patches of held nets copied as special shapes"
    return $held
}
