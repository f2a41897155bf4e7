# clock arrival of the port registers
# The specification holds the registers on port paths (those that a top
# port reaches or is reached from) within 50 ps of clk's mean arrival at
# every corner. On T23, S44 read two of
# 301 registers over it: u_table_engine.write_word[17] 55.4 ps late at SS
# and u_req_xbar.req_data[304] 53.6 ps late at FF, each on a leaf of the
# tree whose other registers are not port registers. Each port register
# more than move_bound from the mean at either corner moves its clock pin
# to the nearest net of the same clock branch (below the same gate or
# root through buffers alone, with the same polarity) whose loads are
# reached within keep_bound of the mean at both corners, with a slew under
# slew_bound at the worse one: a leaf, or the net above a leaf buffer,
# which is reached a buffer's delay earlier. On T23 no leaf within 30 um
# of the two registers was within 20 ps of the mean. Both nets lose their wires and are routed again,
# and the clean-up stage after this one routes that route's markers once
# more.
# The arrival is the midpoint of the early and late latency of the rising
# edge, as the SDC's port budgets take it (mean_clock_arrival).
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
set keep_bound 20
set search_um 30
set max_sinks 40
set slew_bound 65

time_routed $stage_from $build_dir/${stage}_before.spef
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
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
# The top's ports alone count; the asynchronous resets, whose first
# registers are synchronizers, do not. Paths to and from the partitions
# and SRAMs do not count either: on T23 the registers that take the
# replication partition's table responses arrive up to 75 ps after the
# mean, and S44 counted 301 port registers, none of them.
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

set means {}
foreach corner $corners {
    dict set means $corner [mean_clock_arrival clk $corner]
}
utl::report "skew: clk mean arrival [join [dict values [dict map {c v} $means {format "%s %.1f ps" $c $v}]] {, }]"

# the nets of a clock branch below its root (a gate's output or the clock
# port's net), through buffers and inverters: {net parity}
proc branch_nets {root} {
    set block [ord::get_db_block]
    lassign $root name parity
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        set start {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set start [$iterm getNet]
            }
        }
    } else {
        set start [$block findNet $name]
    }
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

# the worst distance of a net's load pins from the mean at any corner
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

set registers [port_registers]
utl::report "skew: [dict size $registers] registers on port paths"
set worst 0
set moves {}
dict for {name inst} $registers {
    set latency [pin_latency $name/CLK]
    if {![dict size $latency]} continue
    set off 0
    dict for {corner ps} $latency {
        set off [expr {max($off, abs($ps - [dict get $means $corner]))}]
    }
    set worst [expr {max($worst, $off)}]
    if {$off <= $move_bound} continue
    set net [[$inst findITerm CLK] getNet]
    set root [clock_root $net]
    set parity [lindex $root 1]
    lassign [$inst getLocation] x y
    set best {}
    dict for {other_name entry} [branch_nets [list [lindex $root 0] 0]] {
        lassign $entry other other_parity
        if {$other_name eq [$net getName] || $other_parity != $parity} continue
        set loads [lmap iterm [$other getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {![llength $loads] || [llength $loads] > $max_sinks} continue
        set near 1e9
        foreach iterm $loads {
            lassign [$iterm getAvgXY] - sx sy
            set near [expr {min($near, hypot($sx - $x, $sy - $y) / $dbu)}]
        }
        if {$near > $search_um} continue
        lassign [loads_of $other] other_off other_slew
        if {$other_off > $keep_bound || $other_slew > $slew_bound} continue
        if {$best eq {} || $near < [lindex $best 1]} {
            set best [list $other $near $other_off $other_slew]
        }
    }
    if {$best eq {}} {
        utl::warn FLW 200 [format "skew: %s is %.1f ps from the mean, and no net of its branch within %s um serves" $name $off $search_um]
        continue
    }
    lassign $best other near other_off other_slew
    utl::report [format "skew: %s, %.1f ps from the mean on %s, moves to %s (%.1f um, its loads within %.1f ps, slew %.1f ps)" \
        $name $off [$net getName] [$other getName] $near $other_off $other_slew]
    lappend moves $inst $net $other
}
utl::report [format "skew: the furthest port register is %.1f ps from the mean; %d move" $worst [expr {[llength $moves] / 3}]]

set touched {}
if {[llength $moves]} {
    set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
    global_route -start_incremental
    foreach {inst old new} $moves {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $new
        dict set touched [$old getName] $old
        dict set touched [$new getName] $new
    }
    route_touched $touched $build_dir/$stage
} else {
    set out [open $build_dir/${stage}_drc.rpt w]
    close $out
}
check_placement
save_stage $stage
