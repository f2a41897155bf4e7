source [file dirname [info script]]/top_load.tcl

load_stage 3_placed
read_constraints
set block [ord::get_db_block]

source [file dirname [info script]]/sram_clock.tcl
set sram_clock_pins [detach_sram_clocks $macro_masters]

# root gates
# Every clock gate stands beside the clock port, so that the gated trees
# start at the root and the gates cut them whole. The flops that drive the
# enables stay where placement put them, near the requesters, because the
# wake paths from the west column and the crossbars are the longer ones.
set dbu [$block getDbUnitsPerMicron]
set root_point [lrange [[$block findBTerm clk] getFirstPinLocation] 1 2]
set root_x [lindex $root_point 0]
set root_y [expr {[[$block getCoreArea] yMin] + 4 * $dbu}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set slot 0
foreach gate $gates {
    set offset [expr {($slot - [llength $gates] / 2) * 4 * $dbu}]
    $gate setLocation [expr {$root_x + $offset}] $root_y
    utl::report "[$gate getName] beside the clock port"
    incr slot
}
detailed_placement

# The tree builder would move each gate to the middle of its loads, so the
# gates are held in place while it runs.
foreach gate $gates {
    $gate setPlacementStatus FIRM
}

# clock tree
# BUFx12 and wires on M5 keep the insertion delay low. Clusters of 30 flops
# within 60 um on BUFx12 leaves and a buffer every 100 um on the trunks
# take the gated core tree from five H-tree levels to four and about halve
# its depth.
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
    -sink_clustering_buffer BUFx12f_ASAP7_75t_L -distance_between_buffers 100 \
    -repair_clock_nets -no_insertion_delay

# gates on the root
# The tree builder hangs the gates on leaves of the ungated tree. They are
# moved to the port's net, ahead of the tree's levels, and leaf buffers
# left without a load are taken out.
set port_net [[$block findBTerm clk] getNet]
foreach gate $gates {
    $gate setPlacementStatus PLACED
    set iterm [$gate findITerm CLK]
    set leaf [$iterm getNet]
    $iterm disconnect
    $iterm connect $port_net
    while {$leaf ne $port_net && [llength [$leaf getITerms]] == 1} {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        set leaf [[$buffer findITerm A] getNet]
        utl::report "[$buffer getName] is left without a load and is removed"
        set unloaded [$driver getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $unloaded
    }
}

# clock port buffer
# The port's driver would load all seven gates and the free tree, whose
# slow edge made each gate 65 ps slow on run T7, so a buffer beside the
# port drives them instead.
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_port_buffer]
$port_buffer setLocation [expr {$root_x - 2 * $dbu}] $root_y
$port_buffer setPlacementStatus PLACED
set trunk [odb::dbNet_create $block clock_port_trunk]
$trunk setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $trunk

attach_sram_clocks $sram_clock_pins
global_connect
detailed_placement

# register balance
# The gated core tree is deeper than the free tree, and registers on port
# paths must arrive close to the mean (the sign-off clocks check). Delay
# cells in front of each early leaf buffer bring its registers up to the
# mean of the core gate's registers, on the free and the clk_reg tree too,
# since clk_reg is timed with clk. A leaf that also clocks a partition is
# left to the partition balance below.
proc clock_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [$net getName]
}

proc leaf_arrivals {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} continue
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        dict lappend leaves [[$inst findITerm CLK] getNet] $arrival
    }
    return $leaves
}

proc insert_delay {iterm master count} {
    set block [ord::get_db_block]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set name [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]_clock_delay
    for {set added 0} {$added < $count} {incr added} {
        set index 0
        while {[$block findInst ${name}_$index] ne "NULL"} {
            incr index
        }
        set cell [odb::dbInst_create $block $master ${name}_$index]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set net [$iterm getNet]
        set new_net [odb::dbNet_create $block ${name}_${index}_net]
        $new_net setSigType CLOCK
        $iterm disconnect
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $new_net
        $iterm connect $new_net
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set roots {}
dict for {net arrivals} [leaf_arrivals] {
    dict lappend roots [clock_root $net] {*}$arrivals
}
set core_gate ""
set most 0
foreach gate $gates {
    set name [$gate getName]
    if {[dict exists $roots $name] && [llength [dict get $roots $name]] > $most} {
        set core_gate $name
        set most [llength [dict get $roots $name]]
    }
}
set core_arrivals [dict get $roots $core_gate]
set register_target [expr {[tcl::mathop::+ {*}$core_arrivals] / $most}]
utl::report [format "%s: %d registers, mean clock arrival %.0f ps" $core_gate $most $register_target]

# One delay cell a pass, sized to what is missing, so that no leaf
# overshoots by more than the smallest step.
set delay_masters {130 HB4xp67_ASAP7_75t_L 70 HB2xp67_ASAP7_75t_L 30 HB1xp67_ASAP7_75t_L}

# The relay flops and the divider flop drive the gates' enables against the
# gates' early clock, so their leaves are not held back.
set enable_flops {}
foreach gate $gates {
    set net [[$gate findITerm ENA] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            lappend enable_flops $inst
            break
        }
        set net [[$inst findITerm A] getNet]
    }
}
for {set pass 0} {$pass < 10} {incr pass} {
    set delayed 0
    dict for {net arrivals} [leaf_arrivals] {
        set missing [expr {$register_target - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
        set loads [lmap iterm [$net getITerms] {$iterm getInst}]
        if {[lsearch -exact [lmap load $loads {[$load getMaster] isBlock}] 1] >= 0} continue
        if {[llength [lmap load $loads {expr {$load in $enable_flops ? $load : [continue]}}]]} continue
        foreach {step name} $delay_masters {
            if {$missing >= $step} {
                insert_delay [[$driver getInst] findITerm A] [[ord::get_db] findMaster $name] 1
                incr delayed
                break
            }
        }
    }
    utl::report "register balance pass $pass: $delayed leaves delayed"
    if {$delayed == 0} break
    detailed_placement
    estimate_parasitics -placement
}

# partition clock balance
# Each partition's gate drives a single pin. Delay cells beside the pin
# hold back its branch until its registers, counted with the latency inside
# the partition that its slow view gives, arrive with the mean of the top's
# registers.
set arrivals [concat {*}[dict values [leaf_arrivals]]]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
utl::report [format "top registers: %d, mean clock arrival %.0f ps" [llength $arrivals] $target]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $partition_masters} continue
    set master [[$inst getMaster] getName]
    set in [open $view_dir/${master}_slow.lib]
    set text [read $in]
    close $in
    if {![regexp {max_clock_tree_path;.*?values\("([0-9.]+)"\)} $text -> inside]} {
        utl::error FLW 82 "no clock tree latency in the slow view of $master"
    }
    set clock_pin [$inst findITerm clk]
    set pin_name [$inst getName]/clk
    set added 0
    while {$added < 12} {
        estimate_parasitics -placement
        set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        set missing [expr {$target - $arrival - $inside}]
        set name ""
        foreach {step candidate} $delay_masters {
            if {$missing >= $step} {
                set name $candidate
                break
            }
        }
        if {$name eq ""} break
        insert_delay $clock_pin [[ord::get_db] findMaster $name] 1
        incr added
    }
    utl::report [format "%s: %d delay cells, clock pin at %.0f ps, %.0f ps inside" $pin_name $added $arrival $inside]
}
detailed_placement

# timing after the tree
# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# useful skew
# A register whose setup fails while the paths it launches have slack gets
# delay cells at its own clock pin: half the difference of the two slacks,
# but no more than the launched paths or its own hold have to spare, less
# 10 ps. Without the hold bound, the hold buffers that followed lengthened
# shared setup paths (TNS -119 ns on T5, -34 ns on T6 with the bound, -57 ns
# on T3 without useful skew). Registers on port paths keep the mean arrival
# that the port budgets count from, and registers ahead of lockup latches
# stay too, since the latch passes a later launch on as borrowed time.
proc port_registers {} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^DLL} [[$inst getMaster] getName]]} continue
        set driver [[[$inst findITerm D] getNet] getFirstOutput]
        while {$driver ne "NULL" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver ne "NULL"} {
            dict set registers [[$driver getInst] getName] 1
        }
    }
    foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                     [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} continue
        dict set registers [[sta::sta_to_db_inst $cell] getName] 1
    }
    return $registers
}

proc useful_skew {delay_masters passes} {
    set fixed [port_registers]
    utl::report "useful skew: [dict size $fixed] registers on port paths or ahead of lockup latches left in place"
    set total 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set moves {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
            set name [$inst getName]
            if {[dict exists $fixed $name]} continue
            set in [get_property [get_pins $name/D] slack_max]
            if {$in eq "" || $in eq "INF" || $in >= 0} continue
            set out [get_property [get_pins $name/QN] slack_max]
            if {$out eq "" || $out eq "INF"} continue
            set hold [get_property [get_pins $name/D] slack_min]
            if {$hold eq "" || $hold eq "INF"} continue
            set share [expr {min(($out - $in) / 2.0, $out - 10.0, $hold - 10.0)}]
            foreach {step master} $delay_masters {
                if {$share >= $step} {
                    lappend moves $inst $master
                    break
                }
            }
        }
        foreach {inst master} $moves {
            insert_delay [$inst findITerm CLK] [[ord::get_db] findMaster $master] 1
        }
        set count [expr {[llength $moves] / 2}]
        incr total $count
        utl::report "useful skew pass $pass: $count registers delayed"
        if {$count == 0} break
        detailed_placement
        estimate_parasitics -placement
    }
    return $total
}

foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
report_worst_slack -max
report_tns
utl::report "useful skew: [useful_skew $delay_masters 6] delay cells"
report_worst_slack -max
report_tns
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}

# The delay cells are freed for hold repair, which the platform's list bars.
# Flat timing reads hold inside a partition a few picoseconds worse than
# the partition alone, so hold is repaired with 10 ps to spare.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_design
# Setup repair is left out at the top: on the first tree the resizer
# worked for over five minutes on one endpoint without a move, so setup
# misses are read at sign-off. Hold is repaired with the scan enable free,
# so that shift paths get hold buffers too.
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement

# reports
estimate_parasitics -placement
stop_on_unconstrained
report_cells cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
utl::report "functional timing"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build_dir/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build_dir/4_cts_hold.rpt
save_stage 4_cts
