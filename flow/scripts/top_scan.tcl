source [file dirname [info script]]/top_load.tcl

read_physical
read_verilog $build_dir/1_synth.v
link_design $level
report_cells synthesis

# scan flops
# The same swap as in the partitions: every DFFHQN becomes the SDFH of the
# same drive and threshold, D, CLK and QN keep their nets and SE goes to
# scan_en. The partitions bring their own scan flops and chains.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 10 "no scan flop for [$master getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
utl::report "scan flops: $swapped"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [$master getName]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* $kind] && ![string match ICG* $kind]} {
        utl::error FLW 11 "[$inst getName] ($kind) has no scan twin"
    }
}

report_cells scan
save_stage 1_netlist
