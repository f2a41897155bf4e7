source [file dirname [info script]]/top_load.tcl

load_stage 1_netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis buffers
remove_buffers
report_cells unbuffered

# grids
# Rows are 0.27 um high and sites 0.054 um wide. The M4 tracks that carry
# the fakeram pins run every 0.048 um, and the partitions' M5 pins need an
# x on that pitch too. 0.432 um holds both sites and tracks.
set row_height 0.27
set site_width 0.054
set track_pitch 0.048
set slot_pitch 0.432
set height_pitch 2.16

proc snap {value pitch direction} {
    set steps [expr {$value / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * $pitch}]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        utl::error FLW 71 "no block or macro instance $name"
    }
    return $inst
}

proc size_of {inst} {
    global dbu
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# core size
# The cluster sets the height: both bank rows, the channel between them and
# a strip on each side. The width follows from the aspect ratio.
set bank_names {}
foreach {name row column orient} $bank_slots {
    lappend bank_names $name
}
lassign [size_of [find_inst [lindex $bank_names 0]]] bank_width bank_height
lassign [size_of [find_inst $repl_instance]] repl_width repl_height
set channel_x [snap $channel_width $slot_pitch down]
set channel_y [snap $channel_width $row_height down]
set south_strip [snap $strip_height $row_height up]
set height [snap [expr {2 * $bank_height + $channel_y + 2 * $strip_height}] $height_pitch up]
set width [snap [expr {$height / $aspect_ratio}] $site_width up]
set north_strip [expr {$height - $south_strip - 2 * $bank_height - $channel_y}]
utl::report [format "core %.3f x %.3f um, strips %.2f (south) and %.2f (north), channels %.3f and %.3f um" \
    $width $height $south_strip $north_strip $channel_x $channel_y]

set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform_dir/openRoad/make_tracks.tcl

# tie cells
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^TIEHI} $master]} {
        repair_tie_fanout -separation 10 $master/H
    } elseif {[regexp {^TIELO} $master]} {
        repair_tie_fanout -separation 10 $master/L
    }
}

# bank cluster
set core_x $core_margin
set core_y $core_margin
set cluster_x [expr {$core_x + [snap $west_column $slot_pitch up]}]
set column_x [dict create west $cluster_x east [expr {$cluster_x + $bank_width + $channel_x}]]
set row_y [dict create south [expr {$core_y + $south_strip}] north [expr {$core_y + $south_strip + $bank_height + $channel_y}]]
foreach {name row column orient} $bank_slots {
    set x [dict get $column_x $column]
    set y [dict get $row_y $row]
    place_inst -name $name -location [list $x $y] -orientation $orient -status FIRM
    utl::report [format "%s %s at %.3f %.3f" $name $orient $x $y]
}
set cluster_east [expr {[dict get $column_x east] + $bank_width}]

# replication partition
set repl_x [expr {$cluster_east + $channel_x}]
set repl_y [expr {$core_y + $height - $repl_height}]
place_inst -name $repl_instance -location [list $repl_x $repl_y] -orientation R0 -status FIRM
utl::report [format "%s R0 at %.3f %.3f" $repl_instance $repl_x $repl_y]

# session SRAM
# Its pins are on its west edge, so MY turns them east to the classifier.
set sram [find_inst $ctx_sram]
set sram_y [expr {$core_y + [snap $south_strip $track_pitch up]}]
place_inst -name $ctx_sram -location [list $core_x $sram_y] -orientation MY -status FIRM
utl::report [format "%s MY at %.3f %.3f" $ctx_sram $core_x $sram_y]

# every block and macro placed, inside the core and apart
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} {
            utl::error FLW 72 "[$inst getName] has no place in the floorplan"
        }
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 73 "[$inst getName] is outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set gap_x [expr {max([[$other getBBox] xMin] - [$box xMax], [$box xMin] - [[$other getBBox] xMax])}]
        set gap_y [expr {max([[$other getBBox] yMin] - [$box yMax], [$box yMin] - [[$other getBBox] yMax])}]
        if {max($gap_x, $gap_y) < 2 * $halo} {
            utl::error FLW 74 "[$inst getName] and [$other getName] stand closer than two halos"
        }
    }
}

# keep-out
# Rows are cut one halo around every block and macro, and a blockage over
# the same ring keeps global placement out of it.
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Ports of a group are spread evenly over their part of the edge, each bus
# from bit 0 up, on the routing grid of the pin layer.
proc bit_of {name} {
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
        return $bit
    }
    return 0
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set die [$block getDieArea]
set placed {}
set length 0.192
foreach group $pin_groups {
    lassign $group edge layer_name from to patterns
    set ordered {}
    foreach pattern $patterns {
        set matched [lsearch -all -inline -glob $ports $pattern]
        if {![llength $matched]} {
            utl::error FLW 75 "pin pattern $pattern matches no port"
        }
        foreach port [lsort -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} [lsort $matched]] {
            if {$port in $placed} {
                utl::error FLW 76 "port $port is matched twice"
            }
            lappend ordered $port
            lappend placed $port
        }
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge in {south north}} {
        set tracks [$grid getGridX]
        set edge_length [$die dx]
    } else {
        set tracks [$grid getGridY]
        set edge_length [$die dy]
    }
    set start [expr {$edge_length * $from}]
    set step [expr {$edge_length * ($to - $from) / max([llength $ordered] - 1, 1)}]
    set pin_width [expr {[$layer getWidth] / double($dbu)}]
    set index 0
    foreach port $ordered {
        set wanted [expr {$start + $index * $step}]
        set track [lsearch -bisect -integer $tracks [expr {round($wanted)}]]
        set along [expr {[lindex $tracks [expr {max($track, 0)}]] / double($dbu)}]
        switch $edge {
            south {set location [list $along [expr {$length / 2}]]}
            north {set location [list $along [expr {[$die yMax] / double($dbu) - $length / 2}]]}
            west {set location [list [expr {$length / 2}] $along]}
            east {set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $along]}
        }
        set size [expr {$edge in {south north} ? [list $pin_width $length] : [list $length $pin_width]}]
        place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        incr index
    }
    utl::report [format "%d pins on the %s edge from %.2f to %.2f um, %.3f um apart" \
        [llength $ordered] $edge [expr {$start / $dbu}] [expr {($start + $step * ([llength $ordered] - 1)) / $dbu}] [expr {$step / $dbu}]]
}
foreach port $ports {
    if {$port ni $placed} {
        utl::error FLW 77 "port $port has no place in the pin groups"
    }
}

report_cells floorplan
save_stage 2_floorplan
