set macro_masters {fakeram_256x128}

# floorplan
set utilization 0.52
set aspect_ratio 1.0
set core_margin 2.16
set placement_growth 1.06

# macros
set macro_halo 2.0
set macro_pairs {
    {g_way?0?.u_way.u_ram g_way?1?.u_way.u_ram 0.0 0.5 north}
    {g_way?2?.u_way.u_ram g_way?3?.u_way.u_ram 0.5 1.0 north}
}

# pins
set pin_edge south
set pin_layer M5
set pin_middle clk
set pin_order {
    scan_in* scan_out* scan_en
    req_data* req_inject* req_set* req_way* req_kind* req_tag* req_valid
    age_tick rst_n
    clk
    ready idle evt_* req_credit
    rsp_valid rsp_table rsp_tag* rsp_hit rsp_status* rsp_data*
}

# power grid
# each strap pair as layer, width, spacing and offset
set strap_pitch 5.4
set strap_pin_layer M6
set straps {
    M5 0.12 0.072 0.300
    M6 0.288 0.096 0.513
}

# placement and routing
set place_density 0.60
set max_routing_layer M6
# Signals and the clock route on M2 to M5. M6 holds only the supply straps,
# so that the top routes east-west over the partition on M6 between them.
set signal_top_layer M5
set flow_free_ports {scan_en}

# scan
set scan_chains 4
set scan_band 4.0
