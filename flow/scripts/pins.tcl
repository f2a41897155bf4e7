source [file dirname [info script]]/load.tcl

load_stage 2_2_macros
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# pin order
# Ports go along the edge in the order of the settings, each bus from bit 0
# up. Every signal port must be named exactly once.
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
set ordered {}
foreach pattern $pin_order {
    set matched [lsearch -all -inline -glob $ports $pattern]
    if {![llength $matched]} {
        utl::error FLW 30 "pin pattern $pattern matches no port"
    }
    set matched [lsort -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} [lsort $matched]]
    foreach port $matched {
        if {$port in $ordered} {
            utl::error FLW 31 "port $port is matched twice"
        }
        lappend ordered $port
    }
}
foreach port $ports {
    if {$port ni $ordered} {
        utl::error FLW 32 "port $port has no place in the pin order"
    }
}

# pitch
# The middle port sits on the centre track of the edge, and the longer side
# of the order fills 90% of its half of the edge, every few tracks.
set layer [$tech findLayer $pin_layer]
set grid [$block findTrackGrid $layer]
if {$pin_edge in {south north}} {
    set positions [$grid getGridX]
} else {
    set positions [$grid getGridY]
}
set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
set middle [lsearch -exact $ordered $pin_middle]
set side_count [expr {max($middle, [llength $ordered] - 1 - $middle)}]
set centre_track [expr {[llength $positions] / 2}]
set tracks [expr {int(0.9 * $centre_track / $side_count)}]
if {$tracks < 2} {
    utl::error FLW 33 "[llength $ordered] pins do not fit on the $pin_edge edge"
}
utl::report [format "%d pins on the %s edge, %s at %.3f um, %.3f um apart" \
    [llength $ordered] $pin_edge $pin_middle [expr {[lindex $positions $centre_track] / double($dbu)}] \
    [expr {$tracks * $pitch / double($dbu)}]]

set width [expr {[$layer getWidth] / double($dbu)}]
set length 0.192
set index 0
foreach port $ordered {
    set along [expr {[lindex $positions [expr {$centre_track + ($index - $middle) * $tracks}]] / double($dbu)}]
    switch $pin_edge {
        south {set location [list $along [expr {[$die yMin] / double($dbu) + $length / 2}]]}
        north {set location [list $along [expr {[$die yMax] / double($dbu) - $length / 2}]]}
        west {set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $along]}
        east {set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $along]}
    }
    set size [expr {$pin_edge in {south north} ? [list $width $length] : [list $length $width]}]
    place_pin -pin_name $port -layer $pin_layer -location $location -pin_size $size \
        -force_to_die_boundary -placed_status
    incr index
}

save_stage 2_3_pins
