module ebr_top (
  input clk,
  input rst_n,
  input reg_rst_n,

  input ing_valid,
  output ing_ready,
  input [191:0] ing_data,

  output egr_valid,
  input egr_ready,
  output [63:0] egr_data,

  input s_axil_awvalid,
  output s_axil_awready,
  input [15:0] s_axil_awaddr,
  input s_axil_wvalid,
  output s_axil_wready,
  input [31:0] s_axil_wdata,
  input [3:0] s_axil_wstrb,
  output s_axil_bvalid,
  input s_axil_bready,
  output [1:0] s_axil_bresp,
  input s_axil_arvalid,
  output s_axil_arready,
  input [15:0] s_axil_araddr,
  output s_axil_rvalid,
  input s_axil_rready,
  output [31:0] s_axil_rdata,
  output [1:0] s_axil_rresp,
  output irq,
  output reg_clk,

  input test_mode,
  input scan_en,
  input [15:0] scan_in,
  output [15:0] scan_out
);
  // clocks and resets
  wire clk_reg;
  wire core_rst_n;
  wire partition_rst_n;
  wire reg_rst_n_sync;
  wire reg_phase;

  ebr_clock_reset u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .clk_reg(clk_reg),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .partition_rst_n(partition_rst_n),
    .reg_rst_n_sync(reg_rst_n_sync),
    .reg_phase(reg_phase)
  );

  // register block
  wire ctrl_enable;
  wire ctrl_aging;
  wire ctrl_learn;
  wire [31:0] age_period;
  wire [287:0] counters;
  wire [3:0] irq_evt;
  wire treq_toggle;
  wire treq_write;
  wire [1:0] treq_table;
  wire [11:0] treq_index;
  wire [127:0] treq_data;
  wire [15:0] treq_inject;
  wire [2:0] treq_tag;
  wire tcpl_toggle;
  wire [2:0] tcpl_tag;
  wire tcpl_error;
  wire [1:0] tcpl_status;
  wire [127:0] tcpl_data;
  wire engine_idle;
  reg core_ready;

  ebr_regs u_regs (
    .clk_reg(clk_reg),
    .rst_n(reg_rst_n_sync),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .irq(irq),
    .ctrl_enable(ctrl_enable),
    .ctrl_aging(ctrl_aging),
    .ctrl_learn(ctrl_learn),
    .age_period(age_period),
    .core_ready(core_ready),
    .counters(counters),
    .irq_evt(irq_evt),
    .treq_toggle(treq_toggle),
    .treq_write(treq_write),
    .treq_table(treq_table),
    .treq_index(treq_index),
    .treq_data(treq_data),
    .treq_inject(treq_inject),
    .treq_tag(treq_tag),
    .tcpl_toggle(tcpl_toggle),
    .tcpl_tag(tcpl_tag),
    .tcpl_error(tcpl_error),
    .tcpl_status(tcpl_status),
    .tcpl_data(tcpl_data),
    .engine_idle(engine_idle)
  );

  // status registers
  reg [3:0] bank_ready_q;
  reg [3:0] bank_idle_q;
  reg repl_idle_q;
  wire [3:0] bank_ready;
  wire [3:0] bank_idle;
  wire repl_idle;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      bank_ready_q <= 4'd0;
      bank_idle_q <= 4'd0;
      repl_idle_q <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      bank_ready_q <= bank_ready;
      bank_idle_q <= bank_idle;
      repl_idle_q <= repl_idle;
      core_ready <= &bank_ready_q;
    end
  end

  // root clock gates
  wire gclk_core;
  wire [3:0] gclk_bank;
  wire gclk_repl;
  wire hold_open;
  wire wake_core;
  wire busy_core;
  wire [3:0] wake_bank;
  wire [3:0] busy_bank;
  wire wake_repl;
  wire busy_repl;

  assign hold_open = !core_ready | !reg_rst_n_sync;

  ebr_root_gate u_gate_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold_open(hold_open),
    .test_mode(test_mode),
    .wake(wake_core),
    .busy(busy_core),
    .gclk(gclk_core),
    .open()
  );

  ebr_root_gate u_gate_bank0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold_open(hold_open),
    .test_mode(test_mode),
    .wake(wake_bank[0]),
    .busy(busy_bank[0]),
    .gclk(gclk_bank[0]),
    .open()
  );

  ebr_root_gate u_gate_bank1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold_open(hold_open),
    .test_mode(test_mode),
    .wake(wake_bank[1]),
    .busy(busy_bank[1]),
    .gclk(gclk_bank[1]),
    .open()
  );

  ebr_root_gate u_gate_bank2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold_open(hold_open),
    .test_mode(test_mode),
    .wake(wake_bank[2]),
    .busy(busy_bank[2]),
    .gclk(gclk_bank[2]),
    .open()
  );

  ebr_root_gate u_gate_bank3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold_open(hold_open),
    .test_mode(test_mode),
    .wake(wake_bank[3]),
    .busy(busy_bank[3]),
    .gclk(gclk_bank[3]),
    .open()
  );

  ebr_root_gate u_gate_repl (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold_open(hold_open),
    .test_mode(test_mode),
    .wake(wake_repl),
    .busy(busy_repl),
    .gclk(gclk_repl),
    .open()
  );

  // aging ticks, delayed behind the bank wake
  wire age_tick;
  reg age_tick_wake;
  reg age_tick_bank;

  ebr_age_timer u_age_timer (
    .clk(clk),
    .rst_n(core_rst_n),
    .aging_enable(ctrl_aging),
    .age_period(age_period),
    .age_tick(age_tick)
  );

  always @(posedge clk) begin
    if (!core_rst_n) begin
      age_tick_wake <= 1'b0;
      age_tick_bank <= 1'b0;
    end else begin
      age_tick_wake <= age_tick;
      age_tick_bank <= age_tick_wake;
    end
  end

  // table engine
  wire tctx_valid;
  wire tctx_write;
  wire [10:0] tctx_index;
  wire [38:0] tctx_wdata;
  wire tctx_done;
  wire [38:0] tctx_rdata;
  wire tfdb_valid;
  wire tfdb_write;
  wire [1:0] tfdb_bank;
  wire [7:0] tfdb_set;
  wire [1:0] tfdb_way;
  wire [4:0] tfdb_tag;
  wire [119:0] tfdb_data;
  wire [15:0] tfdb_inject;
  wire tfdb_ready;
  wire tfdb_rsp_valid;
  wire [4:0] tfdb_rsp_tag;
  wire [1:0] tfdb_rsp_status;
  wire [119:0] tfdb_rsp_data;
  wire trepl_valid;
  wire trepl_write;
  wire trepl_node;
  wire [9:0] trepl_index;
  wire [2:0] trepl_tag;
  wire [63:0] trepl_wdata;
  wire repl_tbl_rsp_valid;
  wire [2:0] repl_tbl_rsp_tag;
  wire [63:0] repl_tbl_rsp_data;
  reg trepl_rsp_valid;
  reg [2:0] trepl_rsp_tag;
  reg [63:0] trepl_rsp_data;
  wire [3:0] twake_bank;
  wire twake_repl;
  wire twake_core;
  wire table_corr;
  wire table_uncorr;
  wire table_parity;

  ebr_table_engine u_table_engine (
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_phase(reg_phase),
    .core_ready(core_ready),
    .treq_toggle(treq_toggle),
    .treq_write(treq_write),
    .treq_table(treq_table),
    .treq_index(treq_index),
    .treq_data(treq_data),
    .treq_inject(treq_inject),
    .treq_tag(treq_tag),
    .tcpl_toggle(tcpl_toggle),
    .tcpl_tag(tcpl_tag),
    .tcpl_error(tcpl_error),
    .tcpl_status(tcpl_status),
    .tcpl_data(tcpl_data),
    .engine_idle(engine_idle),
    .tctx_valid(tctx_valid),
    .tctx_write(tctx_write),
    .tctx_index(tctx_index),
    .tctx_wdata(tctx_wdata),
    .tctx_done(tctx_done),
    .tctx_rdata(tctx_rdata),
    .tfdb_valid(tfdb_valid),
    .tfdb_write(tfdb_write),
    .tfdb_bank(tfdb_bank),
    .tfdb_set(tfdb_set),
    .tfdb_way(tfdb_way),
    .tfdb_tag(tfdb_tag),
    .tfdb_data(tfdb_data),
    .tfdb_inject(tfdb_inject),
    .tfdb_ready(tfdb_ready),
    .tfdb_rsp_valid(tfdb_rsp_valid),
    .tfdb_rsp_tag(tfdb_rsp_tag),
    .tfdb_rsp_status(tfdb_rsp_status),
    .tfdb_rsp_data(tfdb_rsp_data),
    .trepl_valid(trepl_valid),
    .trepl_write(trepl_write),
    .trepl_node(trepl_node),
    .trepl_index(trepl_index),
    .trepl_tag(trepl_tag),
    .trepl_wdata(trepl_wdata),
    .trepl_rsp_valid(trepl_rsp_valid),
    .trepl_rsp_tag(trepl_rsp_tag),
    .trepl_rsp_data(trepl_rsp_data),
    .twake_bank(twake_bank),
    .twake_repl(twake_repl),
    .twake_core(twake_core),
    .evt_corr(table_corr),
    .evt_uncorr(table_uncorr),
    .evt_parity(table_parity)
  );

  always @(posedge clk) begin
    if (!core_rst_n)
      trepl_rsp_valid <= 1'b0;
    else
      trepl_rsp_valid <= repl_tbl_rsp_valid;
  end

  always @(posedge clk) begin
    if (repl_tbl_rsp_valid) begin
      trepl_rsp_tag <= repl_tbl_rsp_tag;
      trepl_rsp_data <= repl_tbl_rsp_data;
    end
  end

  // ingress and session context
  wire tag_free;
  wire ctx_write_waiting;
  wire start_allowed;
  wire start;
  wire [10:0] start_session;
  wire unstarted;
  wire ingress_pending;
  wire hdr_accept;
  wire hdr_valid;
  wire [10:0] hdr_session;
  wire [47:0] hdr_dmac;
  wire [47:0] hdr_smac;
  wire hdr_outer_present;
  wire [11:0] hdr_outer_vid;
  wire hdr_inner_present;
  wire [11:0] hdr_inner_vid;
  wire [31:0] hdr_handle;
  wire [38:0] ctx_rdata;

  ebr_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .enable(ctrl_enable),
    .core_ready(core_ready),
    .tag_free(tag_free),
    .hold_accept(ctx_write_waiting),
    .start_allowed(start_allowed),
    .start(start),
    .start_session(start_session),
    .unstarted(unstarted),
    .pending(ingress_pending),
    .accepted(hdr_accept),
    .hdr_valid(hdr_valid),
    .hdr_session(hdr_session),
    .hdr_dmac(hdr_dmac),
    .hdr_smac(hdr_smac),
    .hdr_outer_present(hdr_outer_present),
    .hdr_outer_vid(hdr_outer_vid),
    .hdr_inner_present(hdr_inner_present),
    .hdr_inner_vid(hdr_inner_vid),
    .hdr_handle(hdr_handle)
  );

  ebr_ram_ctx u_ram_ctx (
    .clk(clk),
    .rst_n(core_rst_n),
    .read(start),
    .read_index(start_session),
    .read_data(ctx_rdata),
    .table_valid(tctx_valid),
    .table_write(tctx_write),
    .table_index(tctx_index),
    .table_wdata(tctx_wdata),
    .hold_write(unstarted),
    .table_done(tctx_done),
    .table_rdata(tctx_rdata),
    .write_waiting(ctx_write_waiting)
  );

  // classifier
  wire [4:0] alloc_tag;
  wire [2:0] queue_free;
  wire lookup_valid;
  wire [1:0] lookup_bank;
  wire [7:0] lookup_set;
  wire [67:0] lookup_key;
  wire [4:0] lookup_tag;
  wire learn_valid;
  wire [1:0] learn_bank;
  wire [7:0] learn_set;
  wire [67:0] learn_key;
  wire [10:0] learn_session;
  wire entry_valid;
  wire [4:0] entry_tag;
  wire [10:0] entry_session;
  wire [7:0] entry_ni;
  wire [11:0] entry_vlan;
  wire [31:0] entry_handle;
  wire [1:0] entry_kind;
  wire ctx_corr;
  wire ctx_uncorr;
  wire classifier_busy;

  ebr_classifier u_classifier (
    .clk(gclk_core),
    .rst_n(core_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_session(hdr_session),
    .hdr_dmac(hdr_dmac),
    .hdr_smac(hdr_smac),
    .hdr_outer_present(hdr_outer_present),
    .hdr_outer_vid(hdr_outer_vid),
    .hdr_inner_present(hdr_inner_present),
    .hdr_inner_vid(hdr_inner_vid),
    .hdr_handle(hdr_handle),
    .ctx_rdata(ctx_rdata),
    .learn_enable(ctrl_learn),
    .alloc_tag(alloc_tag),
    .queue_free(queue_free),
    .start_allowed(start_allowed),
    .lookup_valid(lookup_valid),
    .lookup_bank(lookup_bank),
    .lookup_set(lookup_set),
    .lookup_key(lookup_key),
    .lookup_tag(lookup_tag),
    .learn_valid(learn_valid),
    .learn_bank(learn_bank),
    .learn_set(learn_set),
    .learn_key(learn_key),
    .learn_session(learn_session),
    .entry_valid(entry_valid),
    .entry_tag(entry_tag),
    .entry_session(entry_session),
    .entry_ni(entry_ni),
    .entry_vlan(entry_vlan),
    .entry_handle(entry_handle),
    .entry_kind(entry_kind),
    .ctx_corr(ctx_corr),
    .ctx_uncorr(ctx_uncorr),
    .busy(classifier_busy)
  );

  // request crossbar
  wire [3:0] req_valid;
  wire [7:0] req_kind;
  wire [31:0] req_set;
  wire [7:0] req_way;
  wire [19:0] req_tag;
  wire [479:0] req_data;
  wire [63:0] req_inject;
  wire [3:0] req_credit;
  wire [3:0] queue_wake;
  wire [3:0] credits_home;
  wire req_xbar_busy;

  ebr_req_xbar u_req_xbar (
    .clk(gclk_core),
    .rst_n(core_rst_n),
    .lookup_valid(lookup_valid),
    .lookup_bank(lookup_bank),
    .lookup_set(lookup_set),
    .lookup_key(lookup_key),
    .lookup_tag(lookup_tag),
    .learn_valid(learn_valid),
    .learn_bank(learn_bank),
    .learn_set(learn_set),
    .learn_key(learn_key),
    .learn_session(learn_session),
    .queue_free(queue_free),
    .tfdb_valid(tfdb_valid),
    .tfdb_write(tfdb_write),
    .tfdb_bank(tfdb_bank),
    .tfdb_set(tfdb_set),
    .tfdb_way(tfdb_way),
    .tfdb_tag(tfdb_tag),
    .tfdb_data(tfdb_data),
    .tfdb_inject(tfdb_inject),
    .tfdb_ready(tfdb_ready),
    .req_valid(req_valid),
    .req_kind(req_kind),
    .req_set(req_set),
    .req_way(req_way),
    .req_tag(req_tag),
    .req_data(req_data),
    .req_inject(req_inject),
    .req_credit(req_credit),
    .wake(queue_wake),
    .credits_home(credits_home),
    .busy(req_xbar_busy)
  );

  // response crossbar
  wire [3:0] rsp_valid;
  wire [3:0] rsp_table;
  wire [19:0] rsp_tag;
  wire [3:0] rsp_hit;
  wire [7:0] rsp_status;
  wire [479:0] rsp_data;
  wire [3:0] result_valid;
  wire [19:0] result_tag;
  wire [3:0] result_hit;
  wire [43:0] result_session;
  wire rsp_xbar_busy;

  ebr_rsp_xbar u_rsp_xbar (
    .clk(gclk_core),
    .rst_n(core_rst_n),
    .rsp_valid(rsp_valid),
    .rsp_table(rsp_table),
    .rsp_tag(rsp_tag),
    .rsp_hit(rsp_hit),
    .rsp_status(rsp_status),
    .rsp_data(rsp_data),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_hit(result_hit),
    .result_session(result_session),
    .tfdb_rsp_valid(tfdb_rsp_valid),
    .tfdb_rsp_tag(tfdb_rsp_tag),
    .tfdb_rsp_status(tfdb_rsp_status),
    .tfdb_rsp_data(tfdb_rsp_data),
    .busy(rsp_xbar_busy)
  );

  // reorder stage and replica buffer
  wire flood_valid;
  wire [7:0] flood_ni;
  wire [10:0] flood_src;
  wire [4:0] flood_tag;
  wire flood_credit;
  wire rep_valid;
  wire [4:0] rep_tag;
  wire [10:0] rep_session;
  wire rep_last;
  wire rep_drop;
  wire rep_credit;
  wire replica_valid;
  wire [31:0] replica_onehot;
  wire [10:0] replica_session;
  wire replica_last;
  wire replica_drop;
  wire replica_pop;
  wire replica_busy;
  wire out_room;
  wire out_valid;
  wire [63:0] out_data;
  wire ucast_sent;
  wire drop_sent;
  wire flood_sent;
  wire flood_wake;
  wire flood_credits_home;
  wire reorder_busy;

  ebr_reorder u_reorder (
    .clk(gclk_core),
    .rst_n(core_rst_n),
    .alloc_take(hdr_valid),
    .alloc_tag(alloc_tag),
    .entry_valid(entry_valid),
    .entry_tag(entry_tag),
    .entry_session(entry_session),
    .entry_ni(entry_ni),
    .entry_vlan(entry_vlan),
    .entry_handle(entry_handle),
    .entry_kind(entry_kind),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_hit(result_hit),
    .result_session(result_session),
    .flood_valid(flood_valid),
    .flood_ni(flood_ni),
    .flood_src(flood_src),
    .flood_tag(flood_tag),
    .flood_credit(flood_credit),
    .rep_valid(replica_valid),
    .rep_onehot(replica_onehot),
    .rep_session(replica_session),
    .rep_last(replica_last),
    .rep_drop(replica_drop),
    .rep_pop(replica_pop),
    .out_room(out_room),
    .out_valid(out_valid),
    .out_data(out_data),
    .tag_free(tag_free),
    .ucast_sent(ucast_sent),
    .drop_sent(drop_sent),
    .flood_sent(flood_sent),
    .wake_repl(flood_wake),
    .flood_credits_home(flood_credits_home),
    .busy(reorder_busy)
  );

  ebr_replica_buffer u_replica_buffer (
    .clk(gclk_core),
    .rst_n(core_rst_n),
    .rep_valid(rep_valid),
    .rep_tag(rep_tag),
    .rep_session(rep_session),
    .rep_last(rep_last),
    .rep_drop(rep_drop),
    .rep_credit(rep_credit),
    .head_valid(replica_valid),
    .head_onehot(replica_onehot),
    .head_session(replica_session),
    .head_last(replica_last),
    .head_drop(replica_drop),
    .pop(replica_pop),
    .busy(replica_busy)
  );

  // egress output buffer
  ebr_egress u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(out_valid),
    .in_data(out_data),
    .room(out_room),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data)
  );

  // counters
  wire [3:0] evt_learn_drop;
  wire [3:0] evt_scrub_skip;
  wire [3:0] evt_ecc_corr;
  wire [3:0] evt_ecc_uncorr;
  wire repl_parity;

  ebr_counters u_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_phase(reg_phase),
    .hdr_accept(hdr_accept),
    .ucast_sent(ucast_sent),
    .flood_sent(flood_sent),
    .drop_sent(drop_sent),
    .ctx_corr(ctx_corr),
    .ctx_uncorr(ctx_uncorr),
    .bank_learn_drop(evt_learn_drop),
    .bank_scrub_skip(evt_scrub_skip),
    .bank_ecc_corr(evt_ecc_corr),
    .bank_ecc_uncorr(evt_ecc_uncorr),
    .repl_parity(repl_parity),
    .table_corr(table_corr),
    .table_uncorr(table_uncorr),
    .table_parity(table_parity),
    .counters(counters),
    .irq_evt(irq_evt)
  );

  // gate control
  // a gate stays open until every credit owed to or by its partition is home,
  // so that no credit pulse meets a stopped clock
  assign wake_core = ingress_pending | twake_core;
  assign busy_core = classifier_busy | req_xbar_busy | rsp_xbar_busy | reorder_busy | replica_busy | (|busy_bank) | busy_repl;

  assign wake_bank = queue_wake | twake_bank | {4{age_tick | age_tick_wake | age_tick_bank}};
  assign busy_bank = ~bank_idle_q | ~credits_home | req_valid;

  assign wake_repl = flood_wake | twake_repl;
  assign busy_repl = !repl_idle_q | !flood_credits_home | flood_valid | replica_busy;

  // partitions
  wire [15:0] bank_scan_out;

  ebr_bank u_bank0 (
    .clk(gclk_bank[0]),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(bank_scan_out[3:0]),
    .req_valid(req_valid[0]),
    .req_kind(req_kind[1:0]),
    .req_set(req_set[7:0]),
    .req_way(req_way[1:0]),
    .req_tag(req_tag[4:0]),
    .req_data(req_data[119:0]),
    .req_inject(req_inject[15:0]),
    .req_credit(req_credit[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_table(rsp_table[0]),
    .rsp_tag(rsp_tag[4:0]),
    .rsp_hit(rsp_hit[0]),
    .rsp_status(rsp_status[1:0]),
    .rsp_data(rsp_data[119:0]),
    .age_tick(age_tick_bank),
    .ready(bank_ready[0]),
    .idle(bank_idle[0]),
    .evt_learn_drop(evt_learn_drop[0]),
    .evt_scrub_skip(evt_scrub_skip[0]),
    .evt_ecc_corr(evt_ecc_corr[0]),
    .evt_ecc_uncorr(evt_ecc_uncorr[0])
  );

  ebr_bank u_bank1 (
    .clk(gclk_bank[1]),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(bank_scan_out[7:4]),
    .req_valid(req_valid[1]),
    .req_kind(req_kind[3:2]),
    .req_set(req_set[15:8]),
    .req_way(req_way[3:2]),
    .req_tag(req_tag[9:5]),
    .req_data(req_data[239:120]),
    .req_inject(req_inject[31:16]),
    .req_credit(req_credit[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_table(rsp_table[1]),
    .rsp_tag(rsp_tag[9:5]),
    .rsp_hit(rsp_hit[1]),
    .rsp_status(rsp_status[3:2]),
    .rsp_data(rsp_data[239:120]),
    .age_tick(age_tick_bank),
    .ready(bank_ready[1]),
    .idle(bank_idle[1]),
    .evt_learn_drop(evt_learn_drop[1]),
    .evt_scrub_skip(evt_scrub_skip[1]),
    .evt_ecc_corr(evt_ecc_corr[1]),
    .evt_ecc_uncorr(evt_ecc_uncorr[1])
  );

  ebr_bank u_bank2 (
    .clk(gclk_bank[2]),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(bank_scan_out[11:8]),
    .req_valid(req_valid[2]),
    .req_kind(req_kind[5:4]),
    .req_set(req_set[23:16]),
    .req_way(req_way[5:4]),
    .req_tag(req_tag[14:10]),
    .req_data(req_data[359:240]),
    .req_inject(req_inject[47:32]),
    .req_credit(req_credit[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_table(rsp_table[2]),
    .rsp_tag(rsp_tag[14:10]),
    .rsp_hit(rsp_hit[2]),
    .rsp_status(rsp_status[5:4]),
    .rsp_data(rsp_data[359:240]),
    .age_tick(age_tick_bank),
    .ready(bank_ready[2]),
    .idle(bank_idle[2]),
    .evt_learn_drop(evt_learn_drop[2]),
    .evt_scrub_skip(evt_scrub_skip[2]),
    .evt_ecc_corr(evt_ecc_corr[2]),
    .evt_ecc_uncorr(evt_ecc_uncorr[2])
  );

  ebr_bank u_bank3 (
    .clk(gclk_bank[3]),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(bank_scan_out[15:12]),
    .req_valid(req_valid[3]),
    .req_kind(req_kind[7:6]),
    .req_set(req_set[31:24]),
    .req_way(req_way[7:6]),
    .req_tag(req_tag[19:15]),
    .req_data(req_data[479:360]),
    .req_inject(req_inject[63:48]),
    .req_credit(req_credit[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_table(rsp_table[3]),
    .rsp_tag(rsp_tag[19:15]),
    .rsp_hit(rsp_hit[3]),
    .rsp_status(rsp_status[7:6]),
    .rsp_data(rsp_data[479:360]),
    .age_tick(age_tick_bank),
    .ready(bank_ready[3]),
    .idle(bank_idle[3]),
    .evt_learn_drop(evt_learn_drop[3]),
    .evt_scrub_skip(evt_scrub_skip[3]),
    .evt_ecc_corr(evt_ecc_corr[3]),
    .evt_ecc_uncorr(evt_ecc_uncorr[3])
  );

  // chains 12 to 15 continue through u_repl
  ebr_repl u_repl (
    .clk(gclk_repl),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_out[15:12]),
    .scan_out(scan_out[15:12]),
    .flood_valid(flood_valid),
    .flood_ni(flood_ni),
    .flood_src(flood_src),
    .flood_tag(flood_tag),
    .flood_credit(flood_credit),
    .rep_valid(rep_valid),
    .rep_tag(rep_tag),
    .rep_session(rep_session),
    .rep_last(rep_last),
    .rep_drop(rep_drop),
    .rep_credit(rep_credit),
    .tbl_valid(trepl_valid),
    .tbl_write(trepl_write),
    .tbl_node(trepl_node),
    .tbl_index(trepl_index),
    .tbl_tag(trepl_tag),
    .tbl_wdata(trepl_wdata),
    .tbl_rsp_valid(repl_tbl_rsp_valid),
    .tbl_rsp_tag(repl_tbl_rsp_tag),
    .tbl_rsp_data(repl_tbl_rsp_data),
    .idle(repl_idle),
    .evt_parity(repl_parity)
  );

  assign scan_out[11:0] = bank_scan_out[11:0];
endmodule
