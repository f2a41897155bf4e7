# post-route timing fix of the top, on the cleaned route
# On run T16 the repair stage's hold repair put HB4 delay cells on the
# worst paths of 53 egress registers from the reorder buffer: 73 ps each
# at FF, 177 ps at SS, so that setup missed by up to 78.3 ps where the
# same cells still had 35 to 77 ps of hold slack.
# Routing the repaired nets also left 27 hold misses in func (-8.95 ps at
# FF) and scan_en to SE pins missed hold in shift at sign-off (-7.6 ps),
# which the final stage does not time, since it holds scan_en at 0.
# This stage times the routed wires themselves and makes small, checked
# edits: each delay cell on a setup miss is swapped for the smallest cell
# that keeps its paths' hold, each hold miss gets a delay cell in front of
# its pins whose size is chosen on both corners, and each change is undone
# when it does not serve. Only the changed nets are routed again.
source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/route_changed.tcl

set ::clock_tree_built 1
load_stage 5_4_clean
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# margins on the stage's extraction
# Sign-off read T16's internal paths within 0.1 ps of the final stage
# (setup -78.3 and -78.35 ps, hold -8.9 and -8.95 ps), so the margins are
# for the wires of the nets routed again after this stage.
set setup_margin 10
set hold_margin 5
# smallest delay first; each flavour keeps its own
set delay_cells {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set flavour R

set_cut_resistance
extract_apart 5_4_clean $build_dir/5_5_fix_before.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_5_fix_before.spef
}
read_constraints
set_propagated_clock [all_clocks]

# func holds scan_en at 0, as sign-off's func mode does; free leaves it
# free, as the flow does, so that its hold paths to SE pins are timed too.
# Each change of the case analysis times the whole top again (40 s in a
# first try of this stage), so the mode changes only when it differs.
set ::timing_mode free
proc timing_mode {mode} {
    if {$mode eq $::timing_mode} return
    set ::timing_mode $mode
    foreach port $::flow_free_ports {
        if {$mode eq "func"} {
            set_case_analysis 0 [get_ports $port]
        } else {
            unset_case_analysis [get_ports $port]
        }
    }
}

proc report_state {when} {
    timing_mode func
    utl::report "timing $when, func"
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    timing_mode free
    utl::report "timing $when, scan_en free"
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
}

proc pin_slack {name kind} {
    set slack [get_property [get_pins $name] slack_$kind]
    if {![string is double -strict $slack]} {
        return 1e9
    }
    return $slack
}

report_state "before the fix"

# Every placed cell is locked, so that only new and resized cells move.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
global_route -start_incremental

# slew and capacitance on the extracted wires
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# delay cells on setup misses
# The paths are read first and the cells changed afterwards, since a path
# object does not outlive a timing update.
proc delay_cells_on_setup_misses {margin} {
    global block
    timing_mode func
    set cells {}
    set misses 0
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        incr misses
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {![regexp {^(.*)/Y$} $name -> cell]} continue
            set inst [$block findInst $cell]
            if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]] && $cell ni $cells} {
                lappend cells $cell
            }
        }
    }
    utl::report "fix: $misses setup endpoints under $margin ps, [llength $cells] delay cells on their worst paths"
    return $cells
}

set trimmed 0
set kept 0
foreach cell [delay_cells_on_setup_misses $setup_margin] {
    timing_mode free
    set inst [get_cells $cell]
    set master [get_property $inst ref_name]
    regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> kind flavour_now
    set smaller [lrange $delay_cells 0 [expr {[lsearch $delay_cells $kind] - 1}]]
    set hold_before [pin_slack $cell/Y min]
    set chosen {}
    foreach candidate $smaller {
        replace_cell $inst ${candidate}_ASAP7_75t_$flavour_now
        if {[pin_slack $cell/Y min] >= $hold_margin} {
            set chosen $candidate
            break
        }
    }
    if {$chosen eq {}} {
        replace_cell $inst $master
        incr kept
        utl::report "fix: $cell $master kept (hold [format %.1f $hold_before] ps)"
    } else {
        incr trimmed
        utl::report "fix: $cell $master to $chosen (hold [format %.1f $hold_before] to [format %.1f [pin_slack $cell/Y min]] ps)"
    }
}
utl::report "fix: $trimmed delay cells made smaller, $kept kept"

# The rest of the setup misses by threshold swaps and upsizing, without
# taking out any buffer, since the delay cells among them hold hold paths.
timing_mode func
repair_timing -setup -setup_margin $setup_margin -max_passes 5 -sequence vt_swap,sizeup

# hold misses
# Each net's load pins under the margin get one delay cell in front of them,
# beside their centre, whose size is the smallest that meets the margin at
# both corners while setup at those pins keeps its own. Where no size does
# both, the cell that helps hold most within setup's margin stays, and none
# when none helps.
# The own flat timing counts the port budgets from the mean clock arrival
# over the registers of every level, which on T16 came 30 ps earlier at FF
# than the top's own mean that sign-off and this stage count from: it read
# hold from ing_data to u_ingress.in_header at -30.6 ps and from scan_en
# to SE pins at -37.5 ps; the final stage read the first at -0.6 ps. The inputs'
# minimum budgets are lowered by 35 ps for this fix alone.
timing_mode free
set early_inputs [get_ports {ing_valid ing_data[*] egr_ready scan_en scan_in[*]}]
set_input_delay {*}$::core -min -35 $early_inputs
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend misses [get_full_name [get_property $path endpoint]]
}
utl::report "fix: [llength $misses] hold endpoints under $hold_margin ps"
set by_net {}
foreach name $misses {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        utl::warn FLW 170 "$name: a hold miss on a port is left to the port's budget"
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] - px py
    dict lappend by_net [$net getName] [list $name $px $py]
}
# A delay cell drives weakly, so a net's misses are taken four at a time,
# in order of place along the row: the scan enable's nets reach up to 30
# SE pins.
set groups {}
dict for {net_name entries} $by_net {
    set entries [lsort -real -index 2 [lsort -real -index 1 $entries]]
    for {set i 0} {$i < [llength $entries]} {incr i 4} {
        dict set groups "$net_name #[expr {$i / 4}]" [lmap entry [lrange $entries $i [expr {$i + 3}]] {lindex $entry 0}]
    }
}
set by_net $groups
set count 0
set left {}
dict for {net_name loads} $by_net {
    set x 0.0
    set y 0.0
    foreach name $loads {
        lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] - px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set x [expr {$x / [llength $loads] / $dbu}]
    set y [expr {$y / [llength $loads] / $dbu}]
    set hold_before [tcl::mathfunc::min {*}[lmap name $loads {pin_slack $name min}]]
    # insert_buffer appends a number to the names that it is given
    set inst [insert_buffer -buffer_cell [lindex $delay_cells 0]_ASAP7_75t_$flavour \
        -load_pins [get_pins $loads] -location [list $x $y] -buffer_name fix_hold_$count \
        -net_name fix_hold_net_$count]
    incr count
    set buffer [get_full_name $inst]
    set best {}
    set best_hold $hold_before
    set chosen {}
    foreach candidate $delay_cells {
        replace_cell $inst ${candidate}_ASAP7_75t_$flavour
        set hold [tcl::mathfunc::min {*}[lmap name $loads {pin_slack $name min}]]
        set setup [tcl::mathfunc::min {*}[lmap name $loads {pin_slack $name max}]]
        if {$setup < $setup_margin} break
        if {$hold >= $hold_margin} {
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
        lappend left $net_name
        utl::report "fix: $net_name ([llength $loads] pins, hold [format %.1f $hold_before] ps) left, no delay cell helps within setup's margin"
        continue
    }
    replace_cell $inst ${chosen}_ASAP7_75t_$flavour
    set hold [tcl::mathfunc::min {*}[lmap name $loads {pin_slack $name min}]]
    utl::report "fix: $net_name ([llength $loads] pins) gets $buffer $chosen, hold [format %.1f $hold_before] to [format %.1f $hold] ps"
}
utl::report "fix: [expr {[dict size $by_net] - [llength $left]}] nets got a delay cell, [llength $left] left"
set_input_delay {*}$::core -min 0 $early_inputs

report_state "after the fix, before routing"

# clock pins over the clock slew limit are reported for the record; the
# tree is not edited here
timing_mode func
set changed [place_changed $before]
utl::report "fix: [llength $changed] cells new or resized"
route_touched [touched_nets $changed] $build_dir/5_5_fix
check_antennas -report_file $build_dir/5_5_antennas.rpt
save_stage 5_5_fix
