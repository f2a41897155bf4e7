source [file dirname [info script]]/[expr {$::env(LEVEL) eq "ebr_top" ? "top_load.tcl" : "load.tcl"}]

# Slew repair on a routed database, as a stage of its own: ECO_FROM names
# the routed stage that it reads and ECO_STAGE the one that it writes (the
# bank's 5_4_eco after its repair stage 5_3_eco).
# Repairs before routing see estimated wires, and the routes can come out
# longer, so a net can leave routing over the slew limit (run S12: the
# bank's wire4113/A at 0.3276 ns against 0.32 ns, an 85 um branch of a net
# that also feeds an SRAM input). This stage extracts the routed wires,
# buffers each load pin that is over the limit, and routes every signal
# net again.

set ::clock_tree_built 1
set from $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
load_stage $from
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires, written and read back for each corner
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${stage}_before.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/${stage}_before.spef
}
utl::report "before the slew repair"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# repair
# repair_design on these parasitics finds the misses but changes nothing
# (it estimates the new wires with wire-load models, run R9's first try).
# So each load pin over the limit gets a chain of buffers of its own, evenly
# spaced on the line from its driver, one for every 60 um of that distance
# beyond the first and at least one, which divides the wire's resistance
# that each driver sees. Placed cells are locked, so that only the new
# buffers move.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
global_route -start_incremental
# Routing every net again moves slews: on the bank R14 the A2 loads of one
# 47-pin net rose from 286 to 329 ps after 29 buffers went in beside them.
# Every load pin over 85% of the library's 320 ps limit therefore gets its
# buffer, and the limit is restored for the reports after.
set report $build_dir/${stage}_slew.rpt
set_max_transition 272 [current_design]
report_check_types -max_slew -violators > $report
set_max_transition 320 [current_design]
set violators {}
set in [open $report]
foreach line [split [read $in] \n] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
        utl::error FLW 130 "$report: line not understood: $line"
    }
    lappend violators $pin
}
close $in
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# A buffer cannot stand on a macro or a partition: a point that falls on
# one (with 2 um round it) moves out over the nearest edge.
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {2 * $dbu}]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc free_point {x y} {
    global blocked
    for {set round 0} {$round < 8} {incr round} {
        set moved 0
        foreach box $blocked {
            lassign $box bx0 by0 bx1 by1
            if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                set out [lsort -real -index 0 [list \
                    [list [expr {$x - $bx0}] [expr {$bx0 - 1}] $y] \
                    [list [expr {$bx1 - $x}] [expr {$bx1 + 1}] $y] \
                    [list [expr {$y - $by0}] $x [expr {$by0 - 1}]] \
                    [list [expr {$by1 - $y}] $x [expr {$by1 + 1}]]]]
                lassign [lindex $out 0] - x y
                set moved 1
            }
        }
        if {!$moved} {
            return [list $x $y]
        }
    }
    return {}
}
set count 0
set skipped 0
foreach name $violators {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
        utl::error FLW 131 "$name: a slew miss on a driver pin is not repaired by this stage"
    }
    set load [sta::sta_to_db_pin $pin]
    # clock pins are the tree's, whose balance a buffer would break
    if {[[$load getNet] getSigType] eq "CLOCK" || [sta::is_clock $pin]} {
        utl::warn FLW 134 "$name: on a clock net, left to the clock tree"
        incr skipped
        continue
    }
    set driver [[$load getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 132 "$name: its net has no driving cell pin"
    }
    lassign [$driver getAvgXY] - x0 y0
    lassign [$load getAvgXY] - x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set buffers [expr {max(1, int(ceil($distance / 60.0)) - 1)}]
    # from the load back to the driver, each new buffer drives the last
    set loads [list $pin]
    for {set k $buffers} {$k >= 1} {incr k -1} {
        set t [expr {$k / ($buffers + 1.0)}]
        set point [free_point [expr {$x0 + ($x1 - $x0) * $t}] [expr {$y0 + ($y1 - $y0) * $t}]]
        if {$point eq {}} {
            utl::error FLW 135 "$name: no free point for a buffer near the line from its driver"
        }
        set x [expr {[lindex $point 0] / $dbu}]
        set y [expr {[lindex $point 1] / $dbu}]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
            -buffer_name eco_slew_$count -net_name eco_slew_net_$count
        utl::report "eco: $name ([format %.1f $distance] um from its driver) gets eco_slew_$count at ([format %.2f $x], [format %.2f $y]) um"
        set loads [get_pins eco_slew_$count/A]
        incr count
    }
}
set changed [place_changed $before]
utl::report "eco: [llength $changed] cells new or resized, $skipped clock pins left"

# Every signal net loses its wires and is routed again on its guides. The
# detailed router, started on the old wires with only the changed nets
# cleared, rose to 445,054 violations halfway through its first pass on
# the bank (run R9's first try), as in the bank's repair stage.
global_route -end_incremental -congestion_report_file $build_dir/${stage}_congestion.rpt
global_connect
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}

# detailed routing
detailed_route -output_drc $build_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/${stage}_antennas.rpt
if {![design_is_routed]} {
    utl::error FLW 133 "nets are left unrouted after the slew repair"
}
# The database is written before the extraction below, which drops the
# router's patches (run R9's first database lost its minimum-area patches
# and failed the routing check on 8,288 M2 areas).
save_stage $stage

utl::report "after the slew repair"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${stage}_after.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/${stage}_after.spef
}
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
