# timing of a routed stage on its own extraction
# The stage is extracted in a session of its own (extract_spef.tcl), so
# that this session's wires keep their patches, and its SPEF is read for
# every corner of the session, with the constraints and the built tree.
proc time_routed {stage spef} {
    global corners flow_free_ports
    set_cut_resistance
    extract_apart $stage $spef
    if {[llength $corners] > 1} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
    read_constraints
    set_propagated_clock [all_clocks]
}
