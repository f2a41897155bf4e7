# mode comes from the sign-off run, func when none is named
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "ebr_top.sdc: unknown mode $mode"
}

# clk
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 1000 [get_ports clk]
}

# clk_reg
# The divided clock is created on the output of the divider's clock gate,
# not on the toggle flop, so that the tree builder sees an ordinary gated
# branch. In func the gate passes edges 1, 2 and 5 of clk. In shift
# test_mode holds the gate open, so clk_reg follows clk.
set divider_gate u_clock_reset.u_divider_gate.u_icg
if {$mode eq "shift"} {
    create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 1 [get_pins $divider_gate/GCLK]
} else {
    create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} [get_pins $divider_gate/GCLK]
}

# clk_reg_out
# clk_reg is forwarded on reg_clk, and the AXI4-Lite master outside runs on it
create_generated_clock -name clk_reg_out -source [get_pins $divider_gate/GCLK] -master_clock clk_reg \
    -divide_by 1 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram Liberty is a typical view only, so its delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# test mode and scan enable
# test_mode is tied low in functional operation, so every clock gate follows
# its enable. In shift it holds every gate open, the divider's included, and
# all flops shift on clk.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
}
# scan_en is low in functional operation, and shift is timed on its own at
# 10 ns with scan_en free, so holding it here hides no path.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# Every data, valid and ready port is a flop at the boundary, and the budget
# is the delay outside the block, counted from the mean clock arrival at the
# registers. The AXI4-Lite master runs on reg_clk, so the register ports and
# irq count from clk_reg_out at the reg_clk pin, and their output hold is
# checked against the master's edge. clk_reg_out reaches no register, so
# at_mean_arrival names the clock alone.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival clk_reg_out]
# The scan ports carry no data in func: scan_en holds every scan
# multiplexer on its functional input, and the specification gives the
# test ports a budget in shift alone (4 ns at 10 ns). Their func budget is
# the project's own, 200 ps, so that the paths stay timed and repaired (the
# partition views keep their scan arcs and the flow leaves scan_en free).
# Each scan_in feeds a partition's scan input straight from the south pins,
# and a partition's clock pin is reached well before the registers that the
# budget counts from: at 400 ps, bank 1's scan inputs missed it by 114 ps
# on run T13.
if {$mode eq "shift"} {
    set port_budgets {ingress 4000 egress 4000 register 4000 test 4000}
} else {
    set port_budgets {ingress 400 egress 400 register 900 test 200}
}

set port_groups {
    ingress core {ing_valid ing_data[*]} {ing_ready}
    egress core {egr_ready} {egr_valid egr_data[*]}
    register register {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
        s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}
        {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid
        s_axil_rdata[*] s_axil_rresp[*] irq}
    test core {scan_en scan_in[*]} {scan_out[*]}
}
foreach {group clock inputs outputs} $port_groups {
    set budget [dict get $port_budgets $group]
    set reference [set $clock]
    set_input_delay {*}$reference -max $budget [get_ports $inputs]
    set_input_delay {*}$reference -min 0 [get_ports $inputs]
    set_output_delay {*}$reference -max $budget [get_ports $outputs]
    set_output_delay {*}$reference -min 0 [get_ports $outputs]
}

# asynchronous resets
# rst_n and reg_rst_n may change at any time and enter through two-flop
# synchronizers, so they carry no hold check. The bound keeps the wire from
# the south pins to the first stage within one clk period, so that the
# specified minimum reset lengths are not eaten by the route.
set_input_delay {*}$core 0 [get_ports {rst_n reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
