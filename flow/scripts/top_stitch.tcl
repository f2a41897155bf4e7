# scan chains at the top
# Each of the 16 chains first runs through its partitions, then through a
# slice of the top's own flops, and ends on its scan_out port. The slices
# fill the shorter chains first, so the chains come out as even as the
# partitions allow. Within a slice the flops of one clock branch follow
# each other in a serpentine by location, and a lockup latch on the
# launching clock stands wherever the chain changes branch.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set band [expr {round(4.0 * $dbu)}]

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
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tail [$port getNet]
    set net $tail
    set length 0
    set launch NULL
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
        }
        set net [[$inst findITerm "scan_in\[$stripe\]"] getNet]
    }
    lappend tails $tail
    lappend lengths $length
    lappend launch_clocks $launch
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
set units [lsort -index 0 [lsort -integer -index 1 $units]]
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

# stitching
proc serpentine {units band} {
    set keyed {}
    foreach unit $units {
        lassign $unit branch x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set latches 0
set next 0
set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set share [lindex $shares $chain]
    set slice {}
    set count 0
    while {$count < $share && $next < [llength $units]} {
        set unit [lindex $units $next]
        lappend slice $unit
        incr count [expr {[lindex $unit 4] eq "" ? 1 : 2}]
        incr next
    }
    if {$chain == $scan_chains - 1} {
        foreach unit [lrange $units $next end] {
            lappend slice $unit
            incr count [expr {[lindex $unit 4] eq "" ? 1 : 2}]
        }
        set next [llength $units]
    }
    set order {}
    foreach branch [lsort -unique [lmap unit $slice {lindex $unit 0}]] {
        lappend order {*}[serpentine [lsearch -all -inline -index 0 $slice $branch] $band]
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
    $port disconnect
    $port connect $previous
    set length [expr {[lindex $lengths $chain] + $count}]
    set longest [expr {max($longest, $length)}]
    utl::report "scan chain $chain: [lindex $lengths $chain] flops in partitions, $count at the top, $length in all"
}
utl::report "scan: $latches lockup latches, longest chain $longest flops"
if {$longest > $chain_limit} {
    utl::warn FLW 86 "the longest chain holds $longest flops, over the limit of $chain_limit"
}
