# second post-route fix of the top, on the first fix's cleaned route
# Run T17 (the first fix stage) ended 11.7 ps over setup before it routed
# its changes, and sign-off then read -37.6 ps at SS (S34) on the relay
# flops of the bank gates from the core reset synchronizer. The first
# stage's slew repair split nets with new buffers, and the new nets had no
# extracted wires until they were routed, so their delay was read short.
# This stage changes no net's topology for setup: it resizes cells and
# swaps their threshold only, so that the extracted wires of every net
# still hold after the route.
# It also gives register clock pins over the slew limit a clock buffer of
# their own (T17: u_regs.completion_seen, 107.3 ps at TT against 60 ps,
# tapped from a trunk net 47 um away), and repairs hold with a wider margin
# where a partition's output starts the path: flat timing read those paths
# 6.3 ps worse at FF than this stage's views do (T17: -6.4 ps at
# u_rsp_xbar.tfdb_rsp_data, where sign-off read -0.14 ps).
# The changed nets are routed again; the clean-up stage after this one
# routes the nets on that route's markers once more.
source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/route_changed.tcl

set ::clock_tree_built 1
load_stage 5_6_fix_clean
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set setup_margin 10
set hold_margin 5
set partition_hold_margin 12
# The specification's clock pin slew is 60 ps at TT. On T17 sign-off found
# two pins over it, which this stage's slow corner read at 111 and 94 ps;
# leaf pins reach 62 ps there, meet the limit at TT and stay on their leaves.
set clock_slew_limit 65
set delay_cells {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set flavour R

set_cut_resistance
extract_apart 5_6_fix_clean $build_dir/5_7_fix_second_before.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_7_fix_second_before.spef
}
read_constraints
set_propagated_clock [all_clocks]

# func holds scan_en at 0 as sign-off's func mode does; free leaves it free
# as the flow does. Each change times the whole top again.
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

proc pin_slack {name kind} {
    set slack [get_property [get_pins $name] slack_$kind]
    if {![string is double -strict $slack]} {
        return 1e9
    }
    return $slack
}

proc report_second {when} {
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

report_second "before the second fix"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
global_route -start_incremental

# clock pins over the slew limit
# Each register's clock pin gets a buffer beside it, so that the long wire
# ends at the buffer's input and the register sees a short one.
timing_mode func
set clock_fixes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/CLK]
    set slew [get_property -object_type pin $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $clock_slew_limit} continue
    lassign [$iterm getAvgXY] - px py
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
        -buffer_name fix_clock_$clock_fixes -net_name fix_clock_net_$clock_fixes]
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    utl::report "fix: [$inst getName]/CLK at [format %.1f $slew] ps gets [get_full_name $buffer]"
    incr clock_fixes
}
utl::report "fix: $clock_fixes clock pins got a buffer of their own"

# setup by sizing and threshold swaps alone
timing_mode func
repair_timing -setup -setup_margin $setup_margin -max_passes 10 -sequence vt_swap,sizeup

# hold misses
# As in the first fix: each net's load pins under the margin get a delay
# cell in front of them, four pins a cell, whose size is the smallest that
# meets the margin at both corners while setup keeps its own. Inputs'
# minimum budgets are 35 ps lower for flat timing's reference (see the
# first fix stage).
timing_mode free
set early_inputs [get_ports {ing_valid ing_data[*] egr_ready scan_en scan_in[*]}]
set_input_delay {*}$::core -min -35 $early_inputs
proc from_partition {path} {
    set start [get_full_name [get_property $path startpoint]]
    if {![regexp {^([^/]+)/} $start -> name]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst $name]
    return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}
set misses {}
set margins {}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $partition_hold_margin] {
    set name [get_full_name [get_property $path endpoint]]
    set margin [expr {[from_partition $path] ? $partition_hold_margin : $hold_margin}]
    if {[get_property $path slack] >= $margin} continue
    lappend misses $name
    dict set margins $name $margin
}
utl::report "fix: [llength $misses] hold endpoints under their margin ([llength [lmap m [dict values $margins] {expr {$m == $partition_hold_margin ? 1 : [continue]}}]] from partitions)"
set groups {}
foreach name $misses {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        utl::warn FLW 171 "$name: a hold miss on a port is left to the port's budget"
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] - px py
    dict lappend groups [[$iterm getNet] getName] [list $name $px $py]
}
set count 0
set left {}
dict for {net_name entries} $groups {
    set entries [lsort -real -index 2 [lsort -real -index 1 $entries]]
    for {set i 0} {$i < [llength $entries]} {incr i 4} {
        set loads [lmap entry [lrange $entries $i [expr {$i + 3}]] {lindex $entry 0}]
        set x 0.0
        set y 0.0
        foreach entry [lrange $entries $i [expr {$i + 3}]] {
            set x [expr {$x + [lindex $entry 1]}]
            set y [expr {$y + [lindex $entry 2]}]
        }
        set x [expr {$x / [llength $loads] / $dbu}]
        set y [expr {$y / [llength $loads] / $dbu}]
        set need [tcl::mathfunc::max {*}[lmap name $loads {dict get $margins $name}]]
        set hold_before [tcl::mathfunc::min {*}[lmap name $loads {pin_slack $name min}]]
        set inst [insert_buffer -buffer_cell [lindex $delay_cells 0]_ASAP7_75t_$flavour \
            -load_pins [get_pins $loads] -location [list $x $y] -buffer_name fix2_hold_$count \
            -net_name fix2_hold_net_$count]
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
            lappend left "$net_name #$i"
            utl::report "fix: $net_name ([llength $loads] pins, hold [format %.1f $hold_before] ps) left, no delay cell helps within setup's margin"
            continue
        }
        replace_cell $inst ${chosen}_ASAP7_75t_$flavour
        set hold [tcl::mathfunc::min {*}[lmap name $loads {pin_slack $name min}]]
        utl::report "fix: $net_name ([llength $loads] pins, margin $need ps) gets $buffer $chosen, hold [format %.1f $hold_before] to [format %.1f $hold] ps"
    }
}
utl::report "fix: $count delay cells tried, [llength $left] groups left"
set_input_delay {*}$::core -min 0 $early_inputs

report_second "after the second fix, before routing"

timing_mode func
set changed [place_changed $before]
utl::report "fix: [llength $changed] cells new or resized"
route_touched [touched_nets $changed] $build_dir/5_7_fix_second
check_antennas -report_file $build_dir/5_7_antennas.rpt
save_stage 5_7_fix_second
