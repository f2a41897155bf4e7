# delay cells in front of hold misses
# The load pins of one net that are under their hold margin share a delay
# cell placed among them, four pins a cell. Its size is the smallest of
# the delay cells that meets the largest margin of its pins at every loaded
# corner while their setup keeps its own margin; where none meets it, the
# one that gains most, and where none gains within setup's margin, none.
# The cells are named <prefix>_<n>, their nets <prefix>_net_<n>.

proc hold_pin_slack {name kind} {
    set slack [get_property [get_pins $name] slack_$kind]
    if {![string is double -strict $slack]} {
        return 1e9
    }
    return $slack
}

# margins: a dict of endpoint pin name to its hold margin in ps
# Returns the number of delay cells kept. The nets joined again where a
# cell was tried and removed are appended to ::hold_cells_rejoined.
proc insert_hold_cells {margins setup_margin prefix {delay_cells {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}} {flavour R}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set groups {}
    dict for {name margin} $margins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            utl::warn FLW 190 "$name: a hold miss on a port is left to the port's budget"
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] - px py
        dict lappend groups [[$iterm getNet] getName] [list $name $px $py]
    }
    set count 0
    set kept 0
    dict for {net_name entries} $groups {
        set entries [lsort -real -index 2 [lsort -real -index 1 $entries]]
        for {set i 0} {$i < [llength $entries]} {incr i 4} {
            set group [lrange $entries $i [expr {$i + 3}]]
            set loads [lmap entry $group {lindex $entry 0}]
            set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $loads]) / $dbu}]
            set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $loads]) / $dbu}]
            set need [tcl::mathfunc::max {*}[lmap name $loads {dict get $margins $name}]]
            set hold_before [tcl::mathfunc::min {*}[lmap name $loads {hold_pin_slack $name min}]]
            set inst [insert_buffer -buffer_cell [lindex $delay_cells 0]_ASAP7_75t_$flavour \
                -load_pins [get_pins $loads] -location [list $x $y] -buffer_name ${prefix}_$count \
                -net_name ${prefix}_net_$count]
            incr count
            set buffer [get_full_name $inst]
            if {$buffer eq ""} {
                utl::error FLW 191 "the delay cell on $net_name has no name"
            }
            set best {}
            set best_hold $hold_before
            set chosen {}
            foreach candidate $delay_cells {
                replace_cell $inst ${candidate}_ASAP7_75t_$flavour
                set hold [tcl::mathfunc::min {*}[lmap name $loads {hold_pin_slack $name min}]]
                set setup [tcl::mathfunc::min {*}[lmap name $loads {hold_pin_slack $name max}]]
                if {$setup < $setup_margin} break
                if {$hold >= $need} {
                    set chosen $candidate
                    break
                }
                if {$hold > $best_hold} {
                    set best $candidate
                    set best_hold $hold
                }
            }
            if {$chosen eq {}} {
                set chosen $best
            }
            if {$chosen eq {}} {
                remove_buffers $buffer
                # The removal joins the two nets again under one of their
                # names, which may be the new net that has no wires: E8's
                # hold session removed 9 of 22 cells and stopped with an
                # unrouted net (FLW-153). The joined net is routed again.
                lappend ::hold_cells_rejoined [[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getNet]
                utl::report [format "hold: %s (%d pins, hold %.1f ps) left, no delay cell helps within setup's margin" \
                    $net_name [llength $loads] $hold_before]
                continue
            }
            replace_cell $inst ${chosen}_ASAP7_75t_$flavour
            set hold [tcl::mathfunc::min {*}[lmap name $loads {hold_pin_slack $name min}]]
            utl::report [format "hold: %s (%d pins, margin %s ps) gets %s %s, hold %.1f to %.1f ps" \
                $net_name [llength $loads] $need $buffer $chosen $hold_before $hold]
            incr kept
        }
    }
    utl::report "hold: $count delay cells tried, $kept kept"
    return $kept
}

# hold repair on a routed database
# The session times the routed wires from a SPEF that was read before this
# call (extracted in a session of its own, so that the wires keep their
# patches), with the scan enable free. Every endpoint under the margin
# gets a delay cell; the other cells are locked meanwhile, and the changed
# nets, with the nets in extra_nets (a dict of name to net), are routed
# again, their markers written to <report_prefix>_drc.rpt. Returns the
# number of delay cells kept.
proc repair_routed_hold {hold_margin setup_margin prefix report_prefix {extra_nets {}}} {
    global signal_top_layer
    set block [ord::get_db_block]
    set margins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
        dict set margins [get_full_name [get_property $path endpoint]] $hold_margin
    }
    utl::report "hold: [dict size $margins] endpoints under $hold_margin ps"

    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
    global_route -start_incremental
    set ::hold_cells_rejoined {}
    set kept [insert_hold_cells $margins $setup_margin $prefix]
    set changed [place_changed $before]
    utl::report "hold: [llength $changed] cells added, [llength $::hold_cells_rejoined] nets joined again"
    if {[llength $changed] || [dict size $extra_nets] || [llength $::hold_cells_rejoined]} {
        route_touched [touched_nets $changed [concat [dict values $extra_nets] $::hold_cells_rejoined]] $report_prefix
    } else {
        global_route -end_incremental
        set out [open ${report_prefix}_drc.rpt w]
        close $out
    }
    return $kept
}
