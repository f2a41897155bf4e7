set macro_masters {fakeram_256x64 fakeram7_256x32}

# floorplan
set utilization 0.54
set aspect_ratio 2.0
set core_margin 2.16
set placement_growth 1.06

# macros
set macro_halo 2.0
set macro_pairs {
    {u_ram_node0.u_ram u_ram_node1.u_ram 0.0 1.0 north}
    {u_ram_node2.u_ram u_ram_node3.u_ram 0.0 1.0 under}
}
set macro_singles {
    {u_ram_head.u_ram MY {between u_ram_node2.u_ram u_ram_node3.u_ram} 0.1}
}

# pins
set pin_edge south
set pin_layer M5
set pin_middle clk
set pin_order {
    scan_in* scan_out* scan_en
    tbl_valid tbl_write tbl_node tbl_index* tbl_tag* tbl_wdata*
    tbl_rsp_valid tbl_rsp_tag* tbl_rsp_data*
    rst_n
    clk
    idle evt_parity
    flood_valid flood_ni* flood_src* flood_tag* flood_credit
    rep_credit rep_valid rep_tag* rep_session* rep_last rep_drop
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
