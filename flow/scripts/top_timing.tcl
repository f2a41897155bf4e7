source [file dirname [info script]]/top_load.tcl

load_stage 3_placed
read_constraints
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
estimate_parasitics -placement
set report [open $build_dir/3_placed_timing.rpt w]

proc line {text} {
    global report
    puts $report $text
    utl::report $text
}

# levels of logic between launch and capture
# Buffers that placement repair added are counted apart from the logic.
set registers {}
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}

proc path_summary {path_end} {
    global registers
    set points [get_property $path_end points]
    set levels 0
    set buffers 0
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set inst [get_cells -of_objects $pin]
        if {[dict exists $registers [get_full_name $inst]]} continue
        if {[regexp {^(BUF|HB)} [get_property $inst ref_name]]} {
            incr buffers
        } else {
            incr levels
        }
    }
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    return [format "%8.1f %4d %4d %8.1f  %s -> %s" [get_property $path_end slack] $levels $buffers $delay \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# summary
line "functional mode, slow corner, placement parasitics, ideal clocks"
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
line [format "worst setup slack %.1f ps, total negative slack %.1f ps" [get_property $worst slack] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach clock {clk clk_reg} {
    set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -to [all_registers -clock $clock -data_pins]]
    if {[llength $ends]} {
        line [format "worst slack into %s registers %.1f ps" $clock [get_property [lindex $ends 0] slack]]
    }
}

# worst paths
line ""
line "worst endpoints of each path group: slack, logic levels, buffers, data path delay (ps), start -> end"
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    line [path_summary $path_end]
}

# partition ports
# The top's share of a partition port path is what the partition's SDC
# leaves outside it: the arrival at an input pin, and for an output the
# wire to the top's flop with that flop's setup and the uncertainty.
line ""
line "partition ports, top's share of the worst path (ps): inputs, outputs"
set clock_period [get_property [get_clocks clk] period]
foreach inst [get_cells -filter "ref_name =~ ebr_*"] {
    set name [get_full_name $inst]
    set inputs {}
    set outputs {}
    foreach pin [get_pins $name/*] {
        set port [get_property $pin lib_pin_name]
        if {[regexp {^(clk|scan_|VDD|VSS)} $port]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set input_share 0.0
    set input_path ""
    foreach path_end [find_timing_paths -path_delay max -to $inputs -group_path_count 1] {
        set input_share [get_property [lindex [get_property $path_end points] end] arrival]
        set input_path [get_full_name [get_property $path_end endpoint]]
    }
    set output_share 0.0
    set output_path ""
    foreach path_end [find_timing_paths -path_delay max -through $outputs -group_path_count 1] {
        set points [get_property $path_end points]
        set last [get_property [lindex $points end] arrival]
        foreach point $points {
            if {[get_property [get_property $point pin] full_name] in [lmap pin $outputs {get_full_name $pin}]} {
                set from [get_property $point arrival]
            }
        }
        set required [expr {$last + [get_property $path_end slack]}]
        set output_share [expr {$last - $from + $clock_period - $required}]
        set output_path [get_full_name [get_property $path_end endpoint]]
    }
    line [format "%-8s %6.1f %6.1f  (%s, %s)" $name $input_share $output_share $input_path $output_path]
}

# root gate enables
# Each gate's enable is registered by a relay flop beside it. The wake
# paths end on the relay's D, and the relay's Q meets the gate's enable.
# The second pass sets the clock arrivals of the plan (gates 100 ps, leaves
# of the free root branch 300 ps, gated leaves 600 ps) to show what the
# tree will take from these paths.
set gates {}
foreach inst [get_cells -hierarchical u_gate_*.u_gate.u_icg] {
    lappend gates [regsub {\.u_gate\.u_icg$} [get_full_name $inst] {}]
}
if {![llength $gates]} {
    utl::error FLW 90 "no root gates found"
}

proc gate_paths {gates} {
    foreach gate $gates {
        set relay [get_cells $gate.relay*]
        if {[llength $relay] != 1} {
            utl::error FLW 91 "$gate has [llength $relay] relay flops"
        }
        foreach {kind pin} [list wake [get_pins [get_full_name $relay]/D] enable [get_pins $gate.u_gate.u_icg/ENA]] {
            set ends [find_timing_paths -path_delay max -group_path_count 1 -to $pin]
            if {![llength $ends]} {
                utl::error FLW 92 "no timed path to [get_full_name $pin]"
            }
            line "$gate $kind [path_summary [lindex $ends 0]]"
        }
    }
}

line ""
line "root gate enables, ideal clocks: slack, logic levels, buffers, data path delay (ps), start -> end"
gate_paths $gates

set root_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $inst ref_name]]} {
        set_clock_latency 100 $pin
    } elseif {[dict exists $registers [get_full_name $inst]]} {
        set net [get_nets -of_objects $pin]
        set_clock_latency [expr {[get_full_name $net] eq [$root_net getName] ? 300 : 600}] $pin
    }
}
foreach inst [get_cells -filter "ref_name =~ ebr_*"] {
    set_clock_latency 600 [get_pins [get_full_name $inst]/clk]
}
line ""
line "root gate enables, planned clock arrivals: slack, logic levels, buffers, data path delay (ps), start -> end"
gate_paths $gates

close $report
