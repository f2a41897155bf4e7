source [file dirname [info script]]/../flow/scripts/top_load.tcl
source [file dirname [info script]]/port_timing.tcl
source [file dirname [info script]]/../flow/scripts/route_changed.tcl
source [file dirname [info script]]/../flow/scripts/route_patches.tcl

set ::clock_tree_built 1
set sdc_file $root/constraints/ebr_top_eco.sdc
set eco_dir [file normalize $::env(ECO_BUILD)]
file mkdir $eco_dir
load_stage 6_final
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# base state
# Fillers are taken out for the edits and put back at the end. Every placed
# cell is locked, so that detailed placement moves only the cells that this
# stage adds or resizes.
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc supply_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [$via getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}
set grid_before [supply_shapes]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# The global router follows every edit from here on, and routes the nets
# that they touch again when the edits end.
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
global_route -start_incremental

# base timing under the ECO budgets
# The base's own extraction gives each port path its slack with the
# pins still on the east edge.
read_parasitics $build_dir/6_final.spef
read_constraints
set_propagated_clock [all_clocks]
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
report_ports "base pins, ECO budgets, base extraction"

# egress pins
# The egress group moves to the east end of the south edge, on M5 like the
# other south pins. The outputs run westwards from egr_valid in the order of
# the base's east edge, so the wires from the output buffers (stacked up
# the east edge from egr_valid) do not cross. egr_ready comes last, nearest
# its input buffer west of the group.
set pin_layer M5
set pin_from 0.98
set pin_to 0.88
set ports {}
foreach pattern {egr_valid egr_data* egr_ready} {
    set matched [lsort [lmap bterm [$block getBTerms] {
        expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    if {![llength $matched]} {
        utl::error FLW 150 "pin pattern $pattern matches no port"
    }
    foreach port [lsort -command {apply {{a b} {
        regexp {(\d+)\]$} $a -> x; regexp {(\d+)\]$} $b -> y
        expr {[info exists x] && [info exists y] ? $x - $y : 0}
    }}} $matched] {
        lappend ports $port
    }
}
set die [$block getDieArea]
set layer [$tech findLayer $pin_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set step [expr {[$die dx] * ($pin_to - $pin_from) / ([llength $ports] - 1)}]
set pin_width [expr {[$layer getWidth] / double($dbu)}]
set length 0.192
set moved_nets {}
set index 0
foreach port $ports {
    set wanted [expr {[$die dx] * $pin_from + $index * $step}]
    set track [lsearch -bisect -integer $tracks [expr {round($wanted)}]]
    set along [expr {[lindex $tracks $track] / double($dbu)}]
    place_pin -pin_name $port -layer $pin_layer -location [list $along [expr {$length / 2}]] \
        -pin_size [list $pin_width $length] -force_to_die_boundary -placed_status
    lappend moved_nets [[$block findBTerm $port] getNet]
    incr index
}
utl::report [format "%d egress pins on the south edge from %.2f to %.2f um" [llength $ports] \
    [expr {[$die dx] * $pin_from / $dbu}] [expr {[$die dx] * $pin_to / $dbu}]]

# clock and reset pins stay clear of the group
foreach port {clk rst_n reg_rst_n} {
    set x [lindex [[$block findBTerm $port] getFirstPinLocation] 1]
    if {$x >= [$die dx] * $pin_to - 20 * $dbu} {
        utl::error FLW 151 "$port at [expr {$x / double($dbu)}] um is within 20 um of the egress pins"
    }
}

# port buffers
# Each switching egress output gets a buffer of its own beside its new pin,
# fed by the base's output buffer on the east edge. The tied outputs
# (egr_data[63:58]) keep their tie cells, and egr_ready keeps its input
# buffer, which already sits west of the new pins.
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set count 0
foreach port $ports {
    set bterm [$block findBTerm $port]
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set x [expr {[lindex [$bterm getFirstPinLocation] 1] / double($dbu)}]
    insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell BUFx4f_ASAP7_75t_R \
        -location [list $x [expr {$core_bottom + 1.0}]] -buffer_name eco_port_ -net_name eco_port_net_
    incr count
}
utl::report "$count port buffers on the south edge"

# repair on estimated wires
# The moved nets have no routes yet, so the repair sees placement estimates
# on every net. It is held to the ingress and egress paths, which start or
# end at a port, because every other path is false while it runs: the
# base's own misses are left to the base. The false paths stay in this
# session, whose timing ends here; the routed timing is reported by a
# session of its own (ebr_top_eco_timing.tcl).
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
set eco_ports [get_ports {ing_* egr_*}]
set other_inputs [lmap port [all_inputs] {expr {$port in $eco_ports ? [continue] : $port}}]
set other_outputs [lmap port [all_outputs] {expr {$port in $eco_ports ? [continue] : $port}}]
set hard_pins [get_pins -of_objects [get_cells {u_bank* u_repl u_ram_ctx.u_ram}]]
set repair_exceptions [list \
    [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
    [list -through $hard_pins] \
    [list -from $other_inputs] \
    [list -to $other_outputs]]
foreach exception $repair_exceptions {
    set_false_path {*}$exception
}

# Clock buffers, inverters and delay cells are barred from the repair.
set kept_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
            dict set kept_cells [$inst getName] $inst
        }
    }
}
# Registers keep their size too. A faster clock-to-output shortens the
# register's scan path to the next register of its chain, which runs from
# QN straight to SI and is false in this repair: on E5 the repair made
# u_egress.egr_data[23] an SDFHx2 in SLVT, and sign-off read hold at
# -1.2 ps at FF on three such SI pins (S35).
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        dict set kept_cells [$inst getName] $inst
    }
}
foreach inst [dict values $kept_cells] {
    $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin 20 -max_passes 3 -skip_buffer_removal -skip_gate_cloning
foreach inst [dict values $kept_cells] {
    $inst setDoNotTouch 0
}
report_ports "south pins, ECO budgets, placement estimate, port paths only"

# placement of the new and resized cells
set changed [place_changed $before]
global_connect
set added 0
set resized 0
set moved 0
foreach inst $changed {
    if {![dict exists $before [$inst getName]]} {
        incr added
    } else {
        incr resized
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
utl::report "eco: $added cells added, $resized resized, $moved moved"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        utl::error FLW 155 "$name moved from the base's place"
    }
}

# nets to route again
# Every net on a new or resized cell and every moved port's net loses its
# wires. All other wires stay as the base routed them.
route_touched [touched_nets $changed $moved_nets] $eco_dir/route

# filler and frozen grid
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
if {[supply_shapes] ne $grid_before} {
    utl::error FLW 154 "the power grid differs from the base"
}

# outputs
# The database is written before the extraction, which drops the router's
# patches.
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $eco_dir/6_final.v
