source [file dirname [info script]]/load.tcl

load_stage 2_1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Macro y follows the M4 tracks, which carry the fakeram pins (0.048 um
# pitch, and the core starts on that grid). Macro x follows the sites
# inside the core and is exact at its edges, so that no row sliver is left.
set site_width 0.054
set track_pitch 0.048

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 20 "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc snap {value pitch direction} {
    set steps [expr {$value / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * $pitch}]
}

proc place_at {inst x y orient} {
    global dbu
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# facing pairs
# Each pair fills a slot across the core. The west macro is mirrored so
# that its pins face east, the east macro keeps R0 with its pins west, and
# the logic that uses both sits in the channel between them. A slot edge
# inside the core keeps one halo, so neighbouring pairs stand two halos apart.
foreach pair $macro_pairs {
    lassign $pair west_pattern east_pattern from to anchor
    set west [find_macro $west_pattern]
    set east [find_macro $east_pattern]
    set macro_width [expr {[[$west getMaster] getWidth] / double($dbu)}]
    set macro_height [expr {[[$west getMaster] getHeight] / double($dbu)}]

    set west_x $core_x
    if {$from > 0} {
        set west_x [expr {$core_x + [snap [expr {$core_width * $from + $macro_halo}] $site_width up]}]
    }
    set east_x [expr {$core_x + $core_width - $macro_width}]
    if {$to < 1} {
        set east_x [expr {$core_x + [snap [expr {$core_width * $to - $macro_halo - $macro_width}] $site_width down]}]
    }

    lassign $anchor side fraction
    switch $side {
        north {set y [expr {$core_height - $macro_height}]}
        south {set y 0}
        under {set y [expr {$previous_y - $core_y - 2 * $macro_halo - $macro_height}]}
        default {utl::error FLW 21 "unknown macro anchor $anchor"}
    }
    set y [expr {$core_y + [snap $y $track_pitch down]}]
    set previous_y $y

    place_at $west $west_x $y MY
    place_at $east $east_x $y R0
    utl::report [format "pair %s %s at y %.3f, x %.3f and %.3f, channel %.2f um" \
        [$west getName] [$east getName] $y $west_x $east_x [expr {$east_x - $west_x - $macro_width}]]
}

# single macros
# A single macro stands midway between two placed ones, or at a fraction
# of the core width, with its bottom at a fraction of the core height.
if {[info exists macro_singles]} {
    foreach single $macro_singles {
        lassign $single pattern orient place fraction
        set inst [find_macro $pattern]
        set macro_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        lassign $place side west east
        if {$side eq "between"} {
            set low [expr {[[[find_macro $west] getBBox] xMax] / double($dbu)}]
            set high [expr {[[[find_macro $east] getBBox] xMin] / double($dbu)}]
            set x [expr {($low + $high - $macro_width) / 2}]
        } else {
            set x [expr {$core_x + $core_width * $side}]
        }
        set x [expr {$core_x + [snap [expr {$x - $core_x}] $site_width down]}]
        set y [expr {$core_y + [snap [expr {$core_height * $fraction}] $track_pitch up]}]
        place_at $inst $x $y $orient
        utl::report [format "macro %s %s at x %.3f, y %.3f" [$inst getName] $orient $x $y]
    }
}

# every macro placed and legal
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} {
            utl::error FLW 22 "macro [$inst getName] has no place in the plan"
        }
        lappend macros $inst
    }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    foreach {low high edge_low edge_high} [list [$box xMin] [$box xMax] [$core xMin] [$core xMax] \
            [$box yMin] [$box yMax] [$core yMin] [$core yMax]] {
        if {$low < $edge_low || $high > $edge_high} {
            utl::error FLW 23 "macro [$inst getName] is outside the core"
        }
        if {($low > $edge_low && $low - $edge_low < $halo) || ($high < $edge_high && $edge_high - $high < $halo)} {
            utl::error FLW 24 "macro [$inst getName] leaves a sliver under its halo at the core edge"
        }
    }
    if {[$box yMin] % round($track_pitch * $dbu) != 0} {
        utl::error FLW 25 "macro [$inst getName] is off the track grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set gap_x [expr {max([[$other getBBox] xMin] - [$box xMax], [$box xMin] - [[$other getBBox] xMax])}]
        set gap_y [expr {max([[$other getBBox] yMin] - [$box yMax], [$box yMin] - [[$other getBBox] yMax])}]
        if {max($gap_x, $gap_y) < 2 * $halo} {
            utl::error FLW 26 "macros [$inst getName] and [$other getName] stand closer than two halos"
        }
    }
}

# keep-out
# Rows are cut one halo around every macro, and a blockage over the same
# ring keeps global placement out of it as well.
foreach inst $macros {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_cells macros
save_stage 2_2_macros
