# port registers near the mean clock arrival
# The port budgets count from clk's mean arrival, and every register on a
# path to or from a top port must be clocked within 50 ps of it at every
# corner. A port register more than move_bound from the mean at either
# corner moves its clock pin to another net of the same clock branch (below
# the same gate or root through buffers alone, with the same polarity)
# whose loads are reached within aim_bound of the mean. A move adds a pin
# and a wire to the new net's driver, which a weak delay cell feels on
# every sink below it, so each round of moves is routed, extracted in a
# session of its own and timed again. A move that leaves its register over
# move_bound, takes any other port register below either net further than
# move_bound from the mean, or raises a clock pin's slew over slew_bound is
# undone, and its register tries its next net in the next round. Nets
# driven by buffers come first, nearest first; nets driven by delay cells
# or inverters only within weak_search_um. The clean-up stage after this
# one routes the markers of these routes once more.
# The arrival is the midpoint of the early and late latency of the rising
# edge, as the SDC's port budgets take it (::clock_arrival in the SDC).
source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/route_changed.tcl
source [file dirname [info script]]/route_patches.tcl
source [file dirname [info script]]/routed_timing.tcl

set ::clock_tree_built 1
set stage_from 5_11_check_clean_second
set stage 5_12_skew
load_stage $stage_from
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set move_bound 40
set aim_bound 30
set search_um 30
set weak_search_um 10
set max_sinks 40
set slew_bound 65
set rounds 3

time_routed $stage_from $build_dir/${stage}_before.spef
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}

# clk's mean arrival at each corner, and each register's worst distance
# from it and worst clock pin slew, in ps: {means offsets slews}, the last
# two by instance name
proc clock_state {} {
    lassign [::clock_arrival::measure clk] name pins means
    set offsets {}
    set slews {}
    dict for {pin corners} $pins {
        set inst [[sta::sta_to_db_inst [$pin instance]] getName]
        set off 0
        dict for {corner seconds} $corners {
            set off [expr {max($off, abs($seconds - [dict get $means $corner]) * 1e12)}]
        }
        dict set offsets $inst $off
        set slew [get_property $pin slew_max]
        dict set slews $inst [expr {[string is double -strict $slew] ? $slew : 1e9}]
    }
    return [list [dict map {corner seconds} $means {expr {$seconds * 1e12}}] $offsets $slews]
}

# midpoint latency of a clock pin at each corner, in ps: {corner ps}
proc pin_latency {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found clk]} {
        return {}
    }
    return [dict map {corner seconds} [dict get $found clk] {expr {$seconds * 1e12}}]
}

# registers on port paths
# The asynchronous resets, whose first registers are synchronizers, do not
# count, nor do paths to and from the partitions and SRAMs.
set async_inputs {rst_n reg_rst_n}
proc port_registers {} {
    global async_inputs
    set inputs [lmap port [all_inputs -no_clocks] {
        expr {[get_full_name $port] in $async_inputs ? [continue] : $port}
    }]
    set outputs [all_outputs]
    set registers {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                     [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} continue
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
        dict set registers [$inst getName] $inst
    }
    return $registers
}

# the root of a clock net through buffers and inverters, with its parity
proc clock_root {net} {
    set parity 0
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list [$net getName] $parity]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
            return [list [$inst getName] $parity]
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            set parity [expr {1 - $parity}]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# the nets below a net through buffers and inverters, with their parity
# against it: {name {net parity}}
proc nets_below {start} {
    set found {}
    set queue [list [list $start 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parity
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] [list $net $parity]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {![regexp {^(BUF|INV|HB|CKINV)} $master]} continue
            set out [$load findITerm Y]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            lappend queue [list [$out getNet] [expr {[regexp {^(INV|CKINV)} $master] ? 1 - $parity : $parity}]]
        }
    }
    return $found
}

# the nets of a clock branch below its root (a gate or the port's net)
proc branch_nets {root} {
    set block [ord::get_db_block]
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
        return [nets_below [$block findNet $root]]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [nets_below [$iterm getNet]]
        }
    }
    return {}
}

# the registers clocked from a net, through buffers and inverters
proc sinks_below {net} {
    set sinks {}
    dict for {name entry} [nets_below $net] {
        foreach iterm [[lindex $entry 0] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
            lappend sinks [$inst getName]
        }
    }
    return [lsort -unique $sinks]
}

# the worst distance of a net's load pins from the mean at any corner,
# and the worst slew at them
proc loads_of {net} {
    global means
    set off 0
    set slew 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        dict for {corner ps} [pin_latency $name] {
            set off [expr {max($off, abs($ps - [dict get $means $corner]))}]
        }
        set pin_slew [get_property [get_pins $name] slew_max]
        if {[string is double -strict $pin_slew]} {
            set slew [expr {max($slew, $pin_slew)}]
        }
    }
    return [list $off $slew]
}

# the nets that a register may move to, best first: {net weak um off slew}
proc candidates {inst} {
    global search_um weak_search_um max_sinks aim_bound slew_bound dbu
    set net [[$inst findITerm CLK] getNet]
    lassign [clock_root $net] root parity
    lassign [$inst getLocation] x y
    set found {}
    dict for {name entry} [branch_nets $root] {
        lassign $entry other other_parity
        if {$name eq [$net getName] || $other_parity != $parity} continue
        set loads [lmap iterm [$other getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {![llength $loads] || [llength $loads] > $max_sinks} continue
        set driver [$other getFirstOutput]
        set weak [expr {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]}]
        set near 1e9
        foreach iterm $loads {
            lassign [$iterm getAvgXY] - load_x load_y
            set near [expr {min($near, hypot($load_x - $x, $load_y - $y) / $dbu)}]
        }
        if {$near > ($weak ? $weak_search_um : $search_um)} continue
        lassign [loads_of $other] off slew
        if {$off > $aim_bound || $slew > $slew_bound} continue
        lappend found [list $other $weak $near $off $slew]
    }
    return [lsort -integer -index 1 [lsort -real -index 2 $found]]
}

# port registers over the bound
lassign [clock_state] means offsets slews
set baseline_offsets $offsets
set baseline_slews $slews
utl::report "skew: clk mean arrival [join [dict values [dict map {corner ps} $means {format "%s %.1f ps" $corner $ps}]] {, }]"
set registers [port_registers]
utl::report "skew: [dict size $registers] registers on port paths"
set worst 0
set pending {}
set home {}
dict for {name inst} $registers {
    if {![dict exists $offsets $name]} continue
    set off [dict get $offsets $name]
    set worst [expr {max($worst, $off)}]
    if {$off <= $move_bound} continue
    set list [candidates $inst]
    utl::report [format "skew: %s is %.1f ps from the mean on %s, %d nets to try" \
        $name $off [[[$inst findITerm CLK] getNet] getName] [llength $list]]
    foreach candidate $list {
        lassign $candidate other weak near other_off other_slew
        utl::report [format "skew:   %s (%s, %.1f um, its loads within %.1f ps, slew %.1f ps)" \
            [$other getName] [expr {$weak ? "weak driver" : "buffer"}] $near $other_off $other_slew]
    }
    dict set pending $name $list
    dict set home $name [[$inst findITerm CLK] getNet]
}
utl::report [format "skew: the furthest port register is %.1f ps from the mean; %d over %d ps" \
    $worst [dict size $pending] $move_bound]

# rounds of moves
# Each round first takes back the moves that the round before undid, so
# that they are routed with the new ones.
proc reconnect {inst net} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
}

set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
set undo {}
set kept 0
set reports {}
for {set round 1} {$round <= $rounds} {incr round} {
    set moves {}
    dict for {name list} $pending {
        if {![llength $list]} continue
        set inst [dict get $registers $name]
        set list [lassign $list candidate]
        dict set pending $name $list
        lappend moves [list $name $inst [dict get $home $name] [lindex $candidate 0]]
    }
    if {![llength $moves]} break
    global_route -start_incremental
    set touched {}
    foreach move [concat $undo $moves] {
        lassign $move name inst old new
        dict set touched [$old getName] $old
        dict set touched [$new getName] $new
    }
    foreach move $undo {
        lassign $move name inst old new
        reconnect $inst $old
    }
    set undo {}
    foreach move $moves {
        lassign $move name inst old new
        reconnect $inst $new
        utl::report "skew round $round: $name from [$old getName] to [$new getName]"
    }
    route_touched $touched $build_dir/${stage}_round$round
    lappend reports $build_dir/${stage}_round${round}_drc.rpt

    save_stage ${stage}_trial
    set spef $build_dir/${stage}_round$round.spef
    extract_apart ${stage}_trial $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    lassign [clock_state] - offsets slews

    foreach move $moves {
        lassign $move name inst old new
        set reasons {}
        set after [dict get $offsets $name]
        if {$after > $move_bound} {
            lappend reasons [format "it is %.1f ps from the mean" $after]
        }
        foreach sink [lsort -unique [concat [sinks_below $old] [sinks_below $new]]] {
            if {![dict exists $offsets $sink] || ![dict exists $baseline_offsets $sink]} continue
            if {$sink ne $name && [dict exists $registers $sink]} {
                set before [dict get $baseline_offsets $sink]
                set now [dict get $offsets $sink]
                if {$now > max($before, $move_bound)} {
                    lappend reasons [format "%s goes from %.1f to %.1f ps" $sink $before $now]
                }
            }
            set before [dict get $baseline_slews $sink]
            set now [dict get $slews $sink]
            if {$now > max($before, $slew_bound)} {
                lappend reasons [format "%s clock slew goes from %.1f to %.1f ps" $sink $before $now]
            }
        }
        if {[llength $reasons]} {
            utl::report "skew round $round: $name back to [$old getName]: [join $reasons {, }]"
            lappend undo $move
        } else {
            utl::report [format "skew round %d: %s stays on %s, %.1f ps from the mean (was %.1f)" \
                $round $name [$new getName] $after [dict get $baseline_offsets $name]]
            dict unset pending $name
            incr kept
        }
    }
}

if {[llength $undo]} {
    global_route -start_incremental
    set touched {}
    foreach move $undo {
        lassign $move name inst old new
        reconnect $inst $old
        dict set touched [$old getName] $old
        dict set touched [$new getName] $new
    }
    route_touched $touched $build_dir/${stage}_undo
    lappend reports $build_dir/${stage}_undo_drc.rpt
}
foreach report $reports {
    if {![file exists $report]} {
        utl::error FLW 201 "the route wrote no marker report $report"
    }
}
dict for {name list} $pending {
    utl::warn FLW 200 [format "skew: no net of its branch brings %s within %d ps of the mean; it stays at %.1f ps" \
        $name $move_bound [dict get $baseline_offsets $name]]
}
utl::report "skew: $kept moves kept, [dict size $pending] port registers left over $move_bound ps"

# the clean-up stage reads the markers of every route of this stage
set out [open $build_dir/${stage}_drc.rpt w]
foreach report $reports {
    set in [open $report]
    puts -nonewline $out [read $in]
    close $in
}
close $out
file delete $build_dir/${stage}_trial.odb
check_placement
save_stage $stage
