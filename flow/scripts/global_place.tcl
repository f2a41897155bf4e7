source [file dirname [info script]]/load.tcl

load_stage 2_4_pdn
read_constraints

# global placement
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
global_placement -density $place_density -timing_driven -routability_driven
source [file dirname [info script]]/stitch.tcl
global_connect

# every endpoint constrained, every supply pin on its net
stop_on_unconstrained
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 41 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

# reports
estimate_parasitics -placement
report_cells global_place
utl::report "flow timing, scan enable free"
report_worst_slack -max
report_tns
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
utl::report "functional timing"
report_worst_slack -max
report_tns
save_stage 3_1_global_place
