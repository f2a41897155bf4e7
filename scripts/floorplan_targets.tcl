set root [file normalize [file dirname [info script]]/..]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Each database is read into a database object of its own, so that the
# three levels can be compared in one session.
proc open_block {file} {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $file} message] || [$db getChip] eq "NULL"} {
        fail "cannot read $file: $message"
    }
    return [[$db getChip] getBlock]
}

# Utilization counts cells, taps and macros over the core, as the
# floorplan check does, without fill. SLVT counts standard cells without
# taps and fill.
proc measure {block} {
    set used 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    if {[$core dx] == 0 || $cells == 0} {
        fail "[$block getName] has no core or no standard cells"
    }
    return [list utilization [expr {$used / ([$core dx] * double([$core dy]))}] cells $cells slvt $slvt]
}

# targets
# Ratios are height over width, as the flow settings give them.
set targets {
    ebr_bank {ratio 1.0 utilization 0.52 placed 3_place}
    ebr_repl {ratio 2.0 utilization 0.54 placed 3_place}
    ebr_top {ratio 0.5 placed 3_placed}
}
set ratio_tolerance 0.01
set utilization_tolerance 0.02
set channel_limit 10.0
set slvt_limit 0.25

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$root/build"}]
set misses {}
set lines {}

# levels
# Outline and utilization are judged on the placed database. SLVT is
# judged on the final database once it exists, because timing repair after
# placement still swaps cells between flavours.
foreach {level target} $targets {
    set placed_file $build/$level/[dict get $target placed].odb
    set block [open_block $placed_file]
    if {[$block getName] ne $level} {
        fail "$placed_file holds [$block getName], not $level"
    }
    set placed [measure $block]
    set final_file $build/$level/6_final.odb
    set final {}
    if {[file exists $final_file]} {
        set final [measure [open_block $final_file]]
    }
    if {$level eq "ebr_top"} {
        set top $block
    }

    set die [$block getDieArea]
    set ratio [expr {[$die dy] / double([$die dx])}]
    set core [$block getCoreArea]
    set core_ratio [expr {[$core dy] / double([$core dx])}]
    set expected [dict get $target ratio]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    lappend lines [format "%s outline %.1f x %.1f um, height over width %.3f (core %.3f), target %.2f" $level \
        [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $ratio $core_ratio $expected]
    if {abs($ratio / $expected - 1) > $ratio_tolerance} {
        lappend misses [format "%s outline ratio %.3f, target %.2f within 1%%" $level $ratio $expected]
    }

    set line [format "%s utilization %.1f%% placed" $level [expr {100 * [dict get $placed utilization]}]]
    if {[llength $final]} {
        append line [format ", %.1f%% final" [expr {100 * [dict get $final utilization]}]]
    } else {
        append line ", final database not built"
    }
    if {[dict exists $target utilization]} {
        set expected [dict get $target utilization]
        append line [format ", target %.0f%%" [expr {100 * $expected}]]
        if {abs([dict get $placed utilization] - $expected) > $utilization_tolerance} {
            lappend misses [format "%s placed utilization %.1f%%, target %.0f%% within 2 points" $level \
                [expr {100 * [dict get $placed utilization]}] [expr {100 * $expected}]]
        }
    }
    lappend lines $line

    set judged [expr {[llength $final] ? $final : $placed}]
    set stage [expr {[llength $final] ? "final" : "placed"}]
    dict set slvt_counts $level [list [dict get $judged slvt] [dict get $judged cells]]
    set share [expr {[dict get $judged slvt] / double([dict get $judged cells])}]
    lappend lines [format "%s SLVT %d of %d cells, %.1f%% (%s)" $level [dict get $judged slvt] [dict get $judged cells] \
        [expr {100 * $share}] $stage]
    if {$share > $slvt_limit} {
        lappend misses [format "%s SLVT %.1f%%, limit 25%%" $level [expr {100 * $share}]]
    }
}

# whole block, with the bank counted once for each copy
set slvt 0
set cells 0
foreach {level copies} {ebr_top 1 ebr_bank 4 ebr_repl 1} {
    lassign [dict get $slvt_counts $level] level_slvt level_cells
    incr slvt [expr {$copies * $level_slvt}]
    incr cells [expr {$copies * $level_cells}]
}
set share [expr {$slvt / double($cells)}]
lappend lines [format "block SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100 * $share}]]
if {$share > $slvt_limit} {
    lappend misses [format "block SLVT %.1f%%, limit 25%%" [expr {100 * $share}]]
}

# channels
# Two partitions face each other where one lies beside the other with
# overlapping spans and no third partition between them.
set partitions {}
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] in {ebr_bank ebr_repl}} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 5} {
    fail "the top holds [llength $partitions] partition instances, not 5"
}
set dbu [expr {double([$top getDbUnitsPerMicron])}]
set channels 0
foreach first $partitions {
    set a [$first getBBox]
    foreach second $partitions {
        if {$first eq $second} continue
        set b [$second getBBox]
        set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        if {$x_overlap > 0 && $y_overlap > 0} {
            if {[string compare [$first getName] [$second getName]] < 0} {
                lappend misses "[$first getName] and [$second getName] overlap"
            }
            continue
        }
        if {[$b xMin] >= [$a xMax] && $y_overlap > 0} {
            set gap [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
            set width [expr {([$b xMin] - [$a xMax]) / $dbu}]
        } elseif {[$b yMin] >= [$a yMax] && $x_overlap > 0} {
            set gap [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
            set width [expr {([$b yMin] - [$a yMax]) / $dbu}]
        } else {
            continue
        }
        lassign $gap x0 y0 x1 y1
        set blocked 0
        foreach other $partitions {
            set c [$other getBBox]
            if {$other ne $first && $other ne $second && [$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
                set blocked 1
            }
        }
        if {$blocked} continue
        incr channels
        lappend lines [format "channel %s to %s %.2f um" [$first getName] [$second getName] $width]
        if {$width > $channel_limit} {
            lappend misses [format "channel between %s and %s is %.2f um, limit 10" [$first getName] [$second getName] $width]
        }
    }
}
if {$channels == 0} {
    fail "no two partitions face each other"
}

puts [join $lines \n]
file mkdir $build/checks
set channel [open $build/checks/floorplan_targets.rpt w]
puts $channel [join $lines \n]
close $channel
if {[llength $misses]} {
    fail "floorplan targets: [join $misses {; }]"
}
puts "PASS: floorplan targets"
