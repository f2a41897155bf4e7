# scan chains at the top
# Each of the 16 chains first runs through its partitions, then through a
# slice of the top's own flops, and ends on its scan_out port. The slices
# fill the shorter chains first, so the chains come out as even as the
# partitions allow. The chains take their flops in turn, each the nearest
# one left to the pin where it leaves its partition, and a slice is walked
# from that pin to the nearest flop next, one clock branch after another. A
# lockup latch on the launching clock stands wherever the chain changes
# branch.
# Each scan port feeds its first partition's scan input, as the RTL
# connects them, so that the equivalence checks find the partitions'
# inputs unchanged. Run T15 started each chain on a top flop through a
# lockup latch instead, and sign-off (run S30) found 16 partition inputs
# differing from the RTL. The wire from the south pins to those inputs is
# timed in func against the scan ports' budget in the constraints.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# partition chains
# A partition cuts its flops into equal stripes, one a chain, so its flop
# and chain counts give the length of every chain through it.
set stripes {}
foreach master $partition_masters {
    set file $view_dir/$master.scan
    if {![file readable $file]} {
        utl::error FLW 80 "no scan summary of $master: $file"
    }
    set in [open $file]
    set summary [read $in]
    close $in
    if {![regexp {^flops (\d+) chains (\d+)\s*$} $summary -> flops chains]} {
        utl::error FLW 81 "$file: cannot read '$summary'"
    }
    dict set stripes $master [list $flops $chains]
}

set tails {}
set lengths {}
set launch_clocks {}
set exits {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tail [$port getNet]
    set net $tail
    set length 0
    set launch NULL
    set exit [lrange [$port getFirstPinLocation] 1 2]
    set detour {}
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        # placement repair may have buffered the nets between partitions
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            if {$launch eq "NULL"} {
                lappend detour $inst
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
            continue
        }
        if {![[$inst getMaster] isBlock]} {
            utl::error FLW 87 "chain $chain: [$inst getName] drives the chain between partitions"
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> stripe]} {
            utl::error FLW 82 "chain $chain: [$inst getName]/[[$driver getMTerm] getName] is no scan output"
        }
        lassign [dict get $stripes $master] flops chains
        incr length [expr {($stripe + 1) * $flops / $chains - $stripe * $flops / $chains}]
        if {$launch eq "NULL"} {
            set launch [[$inst findITerm clk] getNet]
            set exit [lrange [$driver getAvgXY] 1 2]
            set tail $net
        }
        set net [[$inst findITerm "scan_in\[$stripe\]"] getNet]
    }
    lappend tails $tail
    lappend lengths $length
    lappend launch_clocks $launch
    lappend exits $exit

    # Buffers that placement put on the way from the partition to its old
    # port go, because the chain now leaves the partition the other way.
    foreach inst $detour {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        if {$output ne "" && $output ne "NULL" && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}

# the top's flops, by clock branch
# A synchronizer's second stage follows its first stage directly, so that
# the first stage keeps the second as its only load.
set units {}
set followers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match *second_stage* $name]} continue
    set follower {}
    if {[string match *first_stage* $name]} {
        set follower [$block findInst [string map {first_stage second_stage} $name]]
        if {$follower eq "NULL"} {
            utl::error FLW 83 "no second stage after $name"
        }
        lappend followers $follower
    }
    set branch [[[$inst findITerm CLK] getNet] getName]
    lassign [centre $inst] x y
    lappend units [list $branch $x $y $inst $follower]
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match *second_stage* [$inst getName]] && $inst ni $followers} {
        utl::error FLW 84 "[$inst getName] follows no first stage"
    }
}
set total 0
foreach unit $units {
    incr total [expr {[lindex $unit 4] eq "" ? 1 : 2}]
}

# shares
# The fill level is the least chain length at which the slices hold every
# top flop.
set low 0
set high [expr {[tcl::mathfunc::max {*}$lengths] + $total}]
while {$high - $low > 1} {
    set level [expr {($low + $high) / 2}]
    set room 0
    foreach length $lengths {
        incr room [expr {max(0, $level - $length)}]
    }
    if {$room >= $total} {
        set high $level
    } else {
        set low $level
    }
}
set shares [lmap length $lengths {expr {max(0, $high - $length)}}]

# slices
proc distance {unit point} {
    lassign $unit branch x y
    lassign $point px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}

set ranked {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set keyed {}
    set index 0
    foreach unit $units {
        lappend keyed [list [distance $unit [lindex $exits $chain]] $index]
        incr index
    }
    lappend ranked [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}
set taken [lrepeat [llength $units] 0]
set slices [lrepeat $scan_chains {}]
set counts [lrepeat $scan_chains 0]
set cursors [lrepeat $scan_chains 0]
set left [llength $units]
while {$left > 0} {
    set moved 0
    for {set chain 0} {$chain < $scan_chains && $left > 0} {incr chain} {
        if {[lindex $counts $chain] >= [lindex $shares $chain]} continue
        set order [lindex $ranked $chain]
        set cursor [lindex $cursors $chain]
        while {[lindex $taken [lindex $order $cursor]]} {
            incr cursor
        }
        set index [lindex $order $cursor]
        lset cursors $chain [expr {$cursor + 1}]
        lset taken $index 1
        set unit [lindex $units $index]
        lset slices $chain [concat [lindex $slices $chain] [list $unit]]
        lset counts $chain [expr {[lindex $counts $chain] + ([lindex $unit 4] eq "" ? 1 : 2)}]
        incr left -1
        set moved 1
    }
    if {!$moved} {
        utl::error FLW 88 "$left top flops are left over after every chain is full"
    }
}

# walk of a slice
# nearest flop next, the branch nearest the current point first
proc walk {slice start} {
    set order {}
    set here $start
    while {[llength $slice]} {
        set best 0
        set best_distance [distance [lindex $slice 0] $here]
        set index 0
        foreach unit $slice {
            set gap [distance $unit $here]
            if {$gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
            incr index
        }
        set branch [lindex $slice $best 0]
        set group [lsearch -all -inline -index 0 $slice $branch]
        set slice [lsearch -all -inline -not -index 0 $slice $branch]
        while {[llength $group]} {
            set best 0
            set best_distance [distance [lindex $group 0] $here]
            set index 0
            foreach unit $group {
                set gap [distance $unit $here]
                if {$gap < $best_distance} {
                    set best $index
                    set best_distance $gap
                }
                incr index
            }
            set unit [lindex $group $best]
            lappend order $unit
            set here [lrange $unit 1 2]
            set group [lreplace $group $best $best]
        }
    }
    return $order
}

set latches 0
set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set slice [lindex $slices $chain]
    set count [lindex $counts $chain]
    # the flop nearest the scan_out port closes the chain
    set port_point [lrange [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] 1 2]
    set last 0
    set index 0
    foreach unit $slice {
        if {[distance $unit $port_point] < [distance [lindex $slice $last] $port_point]} {
            set last $index
        }
        incr index
    }
    set order {}
    if {[llength $slice]} {
        set order [walk [lreplace $slice $last $last] [lindex $exits $chain]]
        lappend order [lindex $slice $last]
    }

    set previous [lindex $tails $chain]
    set previous_clock [lindex $launch_clocks $chain]
    foreach unit $order {
        lassign $unit branch x y first follower
        set clock [[$first findITerm CLK] getNet]
        if {$previous_clock ne "NULL" && $previous_clock ne $clock} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
            [$latch findITerm CLK] connect $previous_clock
            [$latch findITerm D] connect $previous
            set previous [net_of [$latch findITerm Q] "scan_lockup_${chain}_${latches}_q"]
            $latch setLocation [expr {$x - $x % round(0.054 * $dbu)}] [expr {$y - $y % round(0.27 * $dbu)}]
            $latch setPlacementStatus PLACED
            incr latches
        }
        foreach flop [concat [list $first] $follower] {
            set si [$flop findITerm SI]
            if {[$si getNet] ne "NULL"} {
                utl::error FLW 85 "[$flop getName] is already on a chain"
            }
            $si connect $previous
            set previous [net_of [$flop findITerm QN] "[$flop getName]_scan"]
        }
        set previous_clock $clock
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    $port connect $previous
    # A net that keeps the port's name after the port has left it would be
    # written as an assignment to the port, shorting the old tail to it.
    if {$old_net ne "NULL"} {
        if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
            odb::dbNet_destroy $old_net
        } else {
            $old_net rename "scan_tail_$chain"
        }
    }
    set length [expr {[lindex $lengths $chain] + $count}]
    set longest [expr {max($longest, $length)}]
    utl::report "scan chain $chain: [lindex $lengths $chain] flops in partitions, $count at the top, $length in all"
}
utl::report "scan: $latches lockup latches, longest chain $longest flops"
if {$longest > $chain_limit} {
    utl::warn FLW 86 "the longest chain holds $longest flops, over the limit of $chain_limit"
}
