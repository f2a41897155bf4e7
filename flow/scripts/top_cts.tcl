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

# enable flops beside their gates
# The flops that drive the gates' enables (the relay flops and the divider
# flop) are clocked with every other register, so their paths to the gates
# have less than a cycle. Placement leaves them near the logic that feeds
# them (u_clock_reset.div_q missed the divider gate's enable by 143 ps on
# run C2), so each relay flop moves beside its gate with the buffers and
# inverters between them. The divider flop also feeds the table engine and
# the register block: moved beside its gate it missed those paths by up to
# 217 ps (run T14), so a flop with other loads moves only halfway.
# A scan input does not count as a load, since shift runs at 10 ns.
proc single_load {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [lmap load [[$iterm getNet] getITerms] {
            expr {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI" ? $load : [continue]}
        }]
        if {[llength $loads] > 1} {
            return 0
        }
    }
    return 1
}

foreach gate $gates {
    set net [[$gate findITerm ENA] getNet]
    set path {}
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        lappend path $inst
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    set source [lindex $path end]
    if {$source eq "" || ![string match SDFH* [[$source getMaster] getName]]} {
        utl::report "[$gate getName]: enable not driven by a flop, left in place"
        continue
    }
    lassign [$gate getLocation] x y
    set y [expr {$y + 6 * $dbu}]
    set shared [lmap inst $path {expr {[single_load $inst] ? [continue] : $inst}}]
    if {[llength $shared]} {
        lassign [$source getLocation] source_x source_y
        set x [expr {($x + $source_x) / 2}]
        set y [expr {($y + $source_y) / 2}]
    }
    foreach inst $path {
        $inst setLocation $x $y
    }
    utl::report [format "%s and %d cells moved to (%.1f, %.1f) um, %s" [$source getName] [expr {[llength $path] - 1}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {[llength $shared] ? "halfway to [$gate getName]" : "beside [$gate getName]"}]]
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

# test_mode to the gates
# Moving the gates to the root leaves their SE pins on the test_mode nets
# that placement buffered for the old gate positions, and the resizer
# leaves a net under case analysis alone (u_gate_bank0's SE at 536 ps of
# slew on run T11). One buffer beside the gates drives every SE pin, fed
# from the port's buffer, and the buffers left without a load go.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$buffer getMaster] getName]]} break
        set input [[$buffer findITerm A] getNet]
        utl::report "[$buffer getName] is left without a load and is removed"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
}

set test_port_net [[$block findBTerm test_mode] getNet]
set test_source $test_port_net
foreach iterm [$test_port_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set test_source [[[$iterm getInst] findITerm Y] getNet]
    }
}
set test_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] test_mode_gate_buffer]
$test_buffer setLocation $root_x [expr {$root_y + 2 * $dbu}]
$test_buffer setPlacementStatus PLACED
set test_net [odb::dbNet_create $block test_mode_gates]
[$test_buffer findITerm A] connect $test_source
[$test_buffer findITerm Y] connect $test_net
foreach gate $gates {
    set iterm [$gate findITerm SE]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $test_net
    remove_unloaded $old
}

attach_sram_clocks $sram_clock_pins
global_connect
detailed_placement

# register balance
# The core gate's tree reaches the south strip last (about 70 ps after its
# mean on run T13), because the tree builder roots every gated tree at the
# middle of its sinks. Early leaves cannot be made faster, so every leaf is
# brought up to the 97th percentile of the top's register arrivals, on the
# free and the clk_reg tree too, since clk_reg is timed with clk. Delay
# cells go in front of each early leaf buffer. A leaf that also clocks a
# partition is left to the partition balance below. On the first tree of
# the repaired RTL the arrivals before balance were 472.9 ps at the median,
# 547.0 at the 97th percentile, 577.2 at the 99th and 582.4 at the latest:
# balanced to the 99th, every register arrived 30 ps later for the sake of
# 2% of them, and the latest register (useful skew included) at 605 ps
# against 575 ps, with TNS -7.2 ns against -5.0 ns on this stage's
# estimate. The late 3% stay within 41 ps of the mean, inside the band
# that useful skew may use.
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

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc insert_delay {iterm master count} {
    set block [ord::get_db_block]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set name [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]_clock_delay
    set cell NULL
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
    return $cell
}

# One delay cell a pass, sized to what is missing, so that no leaf
# overshoots by more than the smallest step. The smallest, a BUFx2, keeps
# the partitions' clock pins within 20 ps of their aim (with 30 ps steps
# the bank pins of the first tree of the repaired RTL landed up to 25 ps
# early).
set delay_masters {130 HB4xp67_ASAP7_75t_L 70 HB2xp67_ASAP7_75t_L 30 HB1xp67_ASAP7_75t_L 20 BUFx2_ASAP7_75t_L}

proc delay_by {missing} {
    foreach {step name} $::delay_masters {
        if {$missing >= $step} {
            return [[ord::get_db] findMaster $name]
        }
    }
    return NULL
}

# registers off the branch nets
# The tree builder leaves some registers on a branch net, beside the leaf
# buffers that it drives. A delay cell ahead of that net's buffer would
# delay the whole branch: on the first tree of the repaired RTL, five delay
# cells (about 285 ps) ahead of one branch buffer put the 65 registers of
# two of its leaves 600 to 629 ps after the root, against a target of
# 575 ps, and the trimming below can take no delay out of a leaf that has
# none of its own. So the registers of each such net move onto a leaf
# buffer of their own, beside them, which the balance then delays alone.
proc is_register {inst} {
    return [regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]
}

# The tree builder's dummy loads, buffers whose output drives nothing,
# are not tree buffers.
proc drives_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return 1
        }
    }
    return 0
}

proc split_registers {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set registers {}
        set buffers 0
        set blocks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                incr blocks
            } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
            } elseif {[regexp {^(BUF|HB|ICG)} [[$inst getMaster] getName]] && [drives_loads $inst]} {
                incr buffers
            }
        }
        if {$blocks || !$buffers || ![llength $registers]} continue
        set sum_x 0
        set sum_y 0
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name [regsub -all {[^A-Za-z0-9]+} [[$driver getInst] getName] _]_registers
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block ${name}_net]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $leaf
        }
        utl::report "[$net getName]: [llength $registers] registers beside $buffers tree buffers moved onto $name"
        incr split
    }
    return $split
}

utl::report "registers off the branch nets: [split_registers] leaf buffers added"
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set roots {}
dict for {net arrivals} [leaf_arrivals] {
    dict lappend roots [clock_root $net] {*}$arrivals
}
foreach gate $gates {
    set name [$gate getName]
    if {[dict exists $roots $name]} {
        set arrivals [dict get $roots $name]
        utl::report [format "%s: %d registers, clock arrival %.0f to %.0f ps, mean %.0f ps" $name [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
    }
}
set arrivals [lsort -real [concat {*}[dict values [leaf_arrivals]]]]
set mean_before [mean $arrivals]
set register_target [lindex $arrivals [expr {int(0.97 * ([llength $arrivals] - 1))}]]
utl::report [format "top registers: %d, mean clock arrival %.0f ps, balanced to %.0f ps" \
    [llength $arrivals] $mean_before $register_target]

# The SRAM edges keep their place against the registers' mean.
set sram_arrivals {}
foreach iterm $sram_clock_pins {
    set pin_name [[$iterm getInst] getName]/clk
    dict set sram_arrivals $pin_name [get_property [get_pins $pin_name] arrival_max_rise]
}

# A chain of delay cells comes out slower than its cells' sum, since each
# drives the next with a slow edge, so a leaf that passes the target by
# more than 30 ps gives its last delay cell back.
proc remove_delay {iterm} {
    set feeder [[$iterm getNet] getFirstOutput]
    if {$feeder eq "NULL" || ![string match *_clock_delay_* [[$feeder getInst] getName]]} {
        return 0
    }
    set cell [$feeder getInst]
    set input [[$cell findITerm A] getNet]
    set output [$feeder getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] ne $cell} {
            $load disconnect
            $load connect $input
        }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    return 1
}

for {set pass 0} {$pass < 12} {incr pass} {
    set delayed 0
    set trimmed 0
    dict for {net arrivals} [leaf_arrivals] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
        set loads [lmap iterm [$net getITerms] {$iterm getInst}]
        if {[lsearch -exact [lmap load $loads {[$load getMaster] isBlock}] 1] >= 0} continue
        set missing [expr {$register_target - [mean $arrivals]}]
        set master [delay_by $missing]
        if {$master ne "NULL"} {
            insert_delay [[$driver getInst] findITerm A] $master 1
            incr delayed
        } elseif {$missing < -30} {
            incr trimmed [remove_delay [[$driver getInst] findITerm A]]
        }
    }
    utl::report "register balance pass $pass: $delayed leaves delayed, $trimmed given back a delay cell"
    if {$delayed == 0 && $trimmed == 0} break
    detailed_placement
    estimate_parasitics -placement
}

set arrivals [concat {*}[dict values [leaf_arrivals]]]
set target [mean $arrivals]
utl::report [format "top registers: %d, clock arrival %.0f to %.0f ps, mean %.0f ps" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]

foreach iterm $sram_clock_pins {
    set pin_name [[$iterm getInst] getName]/clk
    set goal [expr {[dict get $sram_arrivals $pin_name] + $target - $mean_before}]
    set buffer_input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    set added 0
    while {$added < 12} {
        estimate_parasitics -placement
        set master [delay_by [expr {$goal - [get_property [get_pins $pin_name] arrival_max_rise]}]]
        if {$master eq "NULL"} break
        insert_delay $buffer_input $master 1
        incr added
    }
    utl::report [format "%s: %d delay cells, at %.0f ps" $pin_name $added [get_property [get_pins $pin_name] arrival_max_rise]]
}

set partition_latency {}

# partition clock balance
# Each partition's gate drives a single pin, through a buffer beside it as
# strong as the partition's SDC assumes. Delay cells ahead of that buffer
# hold back the branch until the registers inside, counted with the latency
# that the routed partition's view gives (flow/scripts/abstract.tcl),
# arrive with the mean of the top's registers.
# The tree builder gives each partition's gated clock a root buffer and a
# level below it (clkbuf_0_* and clkbuf_1_*), one branch to the pin and
# one to the scan lockup latches of the partition's chains, which on T25's
# first tree put u_bank0's pin at 395 ps and u_bank1's at 373 ps before any
# delay cell, 36 and 14 ps after their aim. The pin moves onto the net
# above those levels, so that the long wire's own buffers drive its pin
# buffer, and a level left without a load is taken out.

proc idle_buffer {inst} {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            if {![idle_buffer [$load getInst]]} {
                return 0
            }
        }
    }
    return 1
}

proc remove_idle {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} {
                remove_idle [$load getInst]
            }
        }
        odb::dbNet_destroy $net
    }
    utl::report "[$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
}

proc remove_tree_levels {pin} {
    set old [$pin getNet]
    set net $old
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![regexp {^clkbuf_[0-9]+_} [$buffer getName]] || ![regexp {^BUF} [[$buffer getMaster] getName]]} break
        set net [[$buffer findITerm A] getNet]
    }
    if {$net eq $old} {
        return 0
    }
    $pin disconnect
    $pin connect $net
    # the levels left without a load, from the pin's old net up
    set removed 0
    while {$old ne "NULL" && $old ne $net} {
        set driver [$old getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![idle_buffer $buffer]} break
        set above [[$buffer findITerm A] getNet]
        remove_idle $buffer
        incr removed
        set old $above
    }
    return $removed
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $partition_masters} continue
    set master [[$inst getMaster] getName]
    set file $view_dir/$master.clock
    if {![file readable $file]} {
        utl::error FLW 82 "no clock latency of $master: $file"
    }
    set in [open $file]
    set line [read $in]
    close $in
    if {![regexp {mean ([0-9.]+) min ([0-9.]+) max ([0-9.]+)} $line -> inside earliest latest]} {
        utl::error FLW 83 "$file: cannot read '$line'"
    }
    dict set partition_latency [$inst getName] [list $earliest $latest]
    set clock_pin [$inst findITerm clk]
    set pin_name [$inst getName]/clk
    utl::report "$pin_name: on the net above the tree levels, [remove_tree_levels $clock_pin] levels left without a load removed"
    set pin_buffer [insert_delay $clock_pin [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] 1]
    set added 0
    while {$added < 12} {
        estimate_parasitics -placement
        set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        set cell_master [delay_by [expr {$target - $arrival - $inside}]]
        if {$cell_master eq "NULL"} break
        insert_delay [$pin_buffer findITerm A] $cell_master 1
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
# 10 ps, and never past 40 ps after the registers' mean, so that the skew
# over every register stays within the specification's 100 ps. Without the hold bound, the hold buffers that followed lengthened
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

proc useful_skew {delay_masters passes ceiling} {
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
            set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
            set share [expr {min(($out - $in) / 2.0, $out - 10.0, $hold - 10.0, $ceiling - $arrival)}]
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
report_checks -path_delay max -fields {fanout cap slew} -digits 1
utl::report "useful skew: [useful_skew $delay_masters 6 [expr {$target + 40}]] delay cells"
report_worst_slack -max
report_tns
foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
}

# The delay cells are freed for hold repair, which the platform's list bars.
# Flat timing reads hold inside a partition a few picoseconds worse than
# the partition alone, so hold is repaired with 10 ps to spare.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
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

# clock tree targets on this estimate
# The specification's skew (100 ps over every register of all levels) and
# insertion delay, with each partition's registers placed behind its pin
# by the latency range of its routed view.
set spans {}
dict for {net arrivals} [leaf_arrivals] {
    foreach arrival $arrivals {
        lappend spans $arrival
    }
}
utl::report [format "clock tree: top registers %.0f to %.0f ps" [tcl::mathfunc::min {*}$spans] [tcl::mathfunc::max {*}$spans]]
dict for {instance range} $partition_latency {
    set arrival [get_property [get_pins $instance/clk] arrival_max_rise]
    lassign $range earliest latest
    lappend spans [expr {$arrival + $earliest}] [expr {$arrival + $latest}]
    utl::report [format "clock tree: %s registers %.0f to %.0f ps" $instance [expr {$arrival + $earliest}] [expr {$arrival + $latest}]]
}
utl::report [format "clock tree: skew %.0f ps over every register, latest %.0f ps" \
    [expr {[tcl::mathfunc::max {*}$spans] - [tcl::mathfunc::min {*}$spans]}] [tcl::mathfunc::max {*}$spans]]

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
