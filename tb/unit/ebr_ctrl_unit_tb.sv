`timescale 1ns/1ps

module ebr_ctrl_unit_tb;

  localparam SWEEP_CYCLES = 256;

  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  integer errors = 0;
  integer seed = 1;

  // clocks and resets
  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg reg_rst_n = 1'b1;
  reg test_mode = 1'b0;

  always #0.5 clk = !clk;

  wire clk_reg;
  wire reg_clk;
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

  // core readiness after the sweep
  integer sweep_count = 0;
  reg core_ready = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_count <= 0;
      core_ready <= 1'b0;
    end else if (sweep_count < SWEEP_CYCLES) begin
      sweep_count <= sweep_count + 1;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // register block
  reg awvalid = 1'b0;
  reg [15:0] awaddr = 16'd0;
  reg wvalid = 1'b0;
  reg [31:0] wdata = 32'd0;
  reg [3:0] wstrb = 4'd0;
  reg bready = 1'b0;
  reg arvalid = 1'b0;
  reg [15:0] araddr = 16'd0;
  reg rready = 1'b0;
  wire awready;
  wire wready;
  wire bvalid;
  wire [1:0] bresp;
  wire arready;
  wire rvalid;
  wire [31:0] rdata;
  wire [1:0] rresp;
  wire irq;
  wire ctrl_enable;
  wire ctrl_aging;
  wire ctrl_learn;
  wire [31:0] age_period;
  reg [3:0] irq_evt = 4'd0;
  wire [287:0] counters;

  genvar counter_index;
  generate
    for (counter_index = 0; counter_index < 9; counter_index = counter_index + 1) begin : g_counter
      assign counters[32*counter_index +: 32] = 32'hC0DE0000 | (32'h01010101 * (counter_index + 1));
    end
  endgenerate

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

  ebr_regs u_regs (
    .clk_reg(clk_reg),
    .rst_n(reg_rst_n_sync),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_awaddr(awaddr),
    .s_axil_wvalid(wvalid),
    .s_axil_wready(wready),
    .s_axil_wdata(wdata),
    .s_axil_wstrb(wstrb),
    .s_axil_bvalid(bvalid),
    .s_axil_bready(bready),
    .s_axil_bresp(bresp),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_araddr(araddr),
    .s_axil_rvalid(rvalid),
    .s_axil_rready(rready),
    .s_axil_rdata(rdata),
    .s_axil_rresp(rresp),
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

  // table engine
  wire tctx_valid;
  wire tctx_write;
  wire [10:0] tctx_index;
  wire [38:0] tctx_wdata;
  reg tctx_done = 1'b0;
  reg [38:0] tctx_rdata = 39'd0;
  wire tfdb_valid;
  wire tfdb_write;
  wire [1:0] tfdb_bank;
  wire [7:0] tfdb_set;
  wire [1:0] tfdb_way;
  wire [4:0] tfdb_tag;
  wire [119:0] tfdb_data;
  wire [15:0] tfdb_inject;
  reg tfdb_ready = 1'b0;
  reg tfdb_rsp_valid = 1'b0;
  reg [4:0] tfdb_rsp_tag = 5'd0;
  reg [1:0] tfdb_rsp_status = 2'd0;
  reg [119:0] tfdb_rsp_data = 120'd0;
  wire trepl_valid;
  wire trepl_write;
  wire trepl_node;
  wire [9:0] trepl_index;
  wire [2:0] trepl_tag;
  wire [63:0] trepl_wdata;
  reg trepl_rsp_valid = 1'b0;
  reg [2:0] trepl_rsp_tag = 3'd0;
  reg [63:0] trepl_rsp_data = 64'd0;
  wire [3:0] twake_bank;
  wire twake_repl;
  wire twake_core;
  wire evt_corr;
  wire evt_uncorr;
  wire evt_parity;

  ebr_table_engine u_engine (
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
    .evt_corr(evt_corr),
    .evt_uncorr(evt_uncorr),
    .evt_parity(evt_parity)
  );

  // aging timer
  wire age_tick;

  ebr_age_timer u_age_timer (
    .clk(clk),
    .rst_n(core_rst_n),
    .aging_enable(ctrl_aging),
    .age_period(age_period),
    .age_tick(age_tick)
  );

  // root gate, woken by the engine or the testbench
  reg gate_wake = 1'b0;
  reg gate_busy = 1'b0;
  reg gate_hold = 1'b0;
  wire gated_clk;
  wire gate_open;

  ebr_root_gate #(
    .IDLE_CYCLES(16)
  ) u_root_gate (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold_open(gate_hold),
    .test_mode(test_mode),
    .wake(gate_wake | twake_core),
    .busy(gate_busy),
    .gclk(gated_clk),
    .open(gate_open)
  );

  // reference code
  reg [31:0] reference_data = 32'd0;
  wire [38:0] reference_code;

  ebr_secded39_enc u_reference_encoder (
    .data(reference_data),
    .code(reference_code)
  );

  function integer random_range(input integer low, input integer high);
    begin
      random_range = low + ({$random(seed)} % (high - low + 1));
    end
  endfunction

  task automatic fail(input [8*96-1:0] message);
    begin
      errors = errors + 1;
      $display("ERROR %0t: %0s", $time, message);
    end
  endtask

  // ready patterns of the master
  integer bready_percent = 100;
  integer rready_percent = 100;

  always @(posedge reg_clk) begin
    bready <= random_range(0, 99) < bready_percent;
    rready <= random_range(0, 99) < rready_percent;
  end

  // write responses
  reg [1:0] b_expected [0:4095];
  reg [1:0] b_log [0:4095];
  reg b_checked [0:4095];
  integer b_issued = 0;
  integer b_received = 0;
  reg b_held = 1'b0;
  reg [1:0] b_held_resp = 2'd0;

  always @(posedge reg_clk) begin
    if (b_held && !(bvalid && (bresp == b_held_resp)))
      fail("write response dropped or changed while stalled");
    b_held <= bvalid && !bready && u_regs.reset_n_delayed;
    b_held_resp <= bresp;
    if (bvalid && bready) begin
      if (b_received >= b_issued)
        fail("write response without a write");
      else if (b_checked[b_received] && (bresp !== b_expected[b_received]))
        fail("write response differs");
      b_log[b_received] = bresp;
      b_received <= b_received + 1;
    end
  end

  // read responses
  reg [31:0] r_expected_data [0:4095];
  reg [1:0] r_expected_resp [0:4095];
  reg r_checked [0:4095];
  reg [31:0] r_log [0:4095];
  integer r_issued = 0;
  integer r_received = 0;
  reg r_held = 1'b0;
  reg [33:0] r_held_value = 34'd0;

  always @(posedge reg_clk) begin
    if (r_held && !(rvalid && ({rresp, rdata} == r_held_value)))
      fail("read response dropped or changed while stalled");
    r_held <= rvalid && !rready && u_regs.reset_n_delayed;
    r_held_value <= {rresp, rdata};
    if (rvalid && rready) begin
      if (r_received >= r_issued) begin
        fail("read response without a read");
      end else begin
        r_log[r_received] = rdata;
        if (r_checked[r_received] && ((rdata !== r_expected_data[r_received]) || (rresp !== r_expected_resp[r_received]))) begin
          $display("  read %0d: got %h/%0d expected %h/%0d", r_received, rdata, rresp, r_expected_data[r_received], r_expected_resp[r_received]);
          fail("read response differs");
        end
      end
      r_received <= r_received + 1;
    end
  end

  // AXI master
  integer valid_delay_max = 3;

  // Each issue first leaves the current time step, because a caller woken by
  // clk would otherwise see the clk_reg edge of that same step as the next one.
  task automatic write_issue(input [15:0] address, input [31:0] data, input [3:0] strobe, input [1:0] expected, input check);
    integer index;
    begin
      #0.01;
      index = b_issued;
      b_expected[index] = expected;
      b_checked[index] = check;
      b_issued = b_issued + 1;
      fork
        begin
          repeat (random_range(0, valid_delay_max)) @(posedge reg_clk);
          awvalid <= 1'b1;
          awaddr <= address;
          @(posedge reg_clk);
          while (!awready) @(posedge reg_clk);
          awvalid <= 1'b0;
        end
        begin
          repeat (random_range(0, valid_delay_max)) @(posedge reg_clk);
          wvalid <= 1'b1;
          wdata <= data;
          wstrb <= strobe;
          @(posedge reg_clk);
          while (!wready) @(posedge reg_clk);
          wvalid <= 1'b0;
        end
      join
    end
  endtask

  task automatic write_wait_all;
    begin
      while (b_received < b_issued) @(posedge reg_clk);
    end
  endtask

  task automatic write_check(input [15:0] address, input [31:0] data, input [3:0] strobe, input [1:0] expected);
    begin
      write_issue(address, data, strobe, expected, 1'b1);
      write_wait_all;
    end
  endtask

  task automatic read_issue(input [15:0] address, input [31:0] data, input [1:0] expected, input check);
    integer index;
    begin
      #0.01;
      index = r_issued;
      r_expected_data[index] = data;
      r_expected_resp[index] = expected;
      r_checked[index] = check;
      r_issued = r_issued + 1;
      repeat (random_range(0, valid_delay_max)) @(posedge reg_clk);
      arvalid <= 1'b1;
      araddr <= address;
      @(posedge reg_clk);
      while (!arready) @(posedge reg_clk);
      arvalid <= 1'b0;
    end
  endtask

  task automatic read_wait_all;
    begin
      while (r_received < r_issued) @(posedge reg_clk);
    end
  endtask

  task automatic read_check(input [15:0] address, input [31:0] data, input [1:0] expected);
    begin
      read_issue(address, data, expected, 1'b1);
      read_wait_all;
    end
  endtask

  task automatic read_value(input [15:0] address, output [31:0] value);
    begin
      read_issue(address, 32'd0, OKAY, 1'b0);
      read_wait_all;
      value = r_log[r_issued - 1];
    end
  endtask

  // register model
  reg [31:0] model [0:31];
  reg [2:0] model_tbl_cmd = 3'd0;
  reg [1:0] model_tbl_status = 2'd0;

  function [31:0] writable_mask(input [15:0] address);
    begin
      case (address)
        16'h0004: writable_mask = 32'h7;
        16'h000C: writable_mask = 32'hFFFFFFFF;
        16'h0014: writable_mask = 32'h1F;
        16'h0018: writable_mask = 32'hFFFF;
        16'h0024: writable_mask = 32'hFFF;
        16'h0030: writable_mask = 32'hFFFFFFFF;
        16'h0034: writable_mask = 32'hFFFFFFFF;
        16'h0038: writable_mask = 32'hFFFFFFFF;
        16'h003C: writable_mask = 32'hFFFFFFFF;
        default: writable_mask = 32'h0;
      endcase
    end
  endfunction

  function listed(input [15:0] address);
    begin
      listed = (address[1:0] == 2'b00) && (address <= 16'h0060) && (address != 16'h001C) && (address != 16'h002C);
    end
  endfunction

  function [31:0] expected_value(input [15:0] address);
    begin
      if (!listed(address))
        expected_value = 32'd0;
      else if (writable_mask(address) != 0)
        expected_value = model[address[6:2]];
      else if (address == 16'h0000)
        expected_value = 32'h45420100;
      else if (address == 16'h0008)
        expected_value = {31'd0, core_ready};
      else if (address == 16'h0010)
        expected_value = model[4];
      else if (address == 16'h0020)
        expected_value = {29'd0, model_tbl_cmd};
      else if (address == 16'h0028)
        expected_value = {30'd0, model_tbl_status};
      else
        expected_value = counters[32*(address[6:2] - 16) +: 32];
    end
  endfunction

  task automatic model_reset;
    integer index;
    begin
      for (index = 0; index < 32; index = index + 1)
        model[index] = 32'd0;
      model_tbl_cmd = 3'd0;
      model_tbl_status = 2'd0;
    end
  endtask

  task automatic model_write(input [15:0] address, input [31:0] data, input [3:0] strobe);
    reg [31:0] mask;
    begin
      mask = writable_mask(address) & {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      if (listed(address))
        model[address[6:2]] = (model[address[6:2]] & ~mask) | (data & mask);
    end
  endtask

  task automatic master_reset;
    begin
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      arvalid <= 1'b0;
      b_issued = 0;
      b_received = 0;
      r_issued = 0;
      r_received = 0;
    end
  endtask

  // context responder
  reg [38:0] context_memory [0:2047];
  integer context_delay_min = 1;
  integer context_delay_max = 4;
  integer context_timer = 0;
  reg context_busy = 1'b0;
  integer context_served = 0;
  reg [10:0] context_last_index = 11'd0;

  // fdb responder
  reg [119:0] fdb_memory [0:4095];
  reg [1:0] fdb_flips [0:4095];
  reg fdb_busy = 1'b0;
  integer fdb_timer = 0;
  reg [11:0] fdb_address = 12'd0;
  reg fdb_is_write = 1'b0;
  reg [4:0] fdb_request_tag = 5'd0;
  integer fdb_served = 0;

  // list responder
  reg [63:0] head_memory [0:255];
  reg [63:0] node_memory [0:1023];
  reg list_busy = 1'b0;
  integer list_timer = 0;
  reg list_is_write = 1'b0;
  reg list_is_node = 1'b0;
  reg [9:0] list_address = 10'd0;
  reg [2:0] list_request_tag = 3'd0;
  integer list_served = 0;
  integer stale_percent = 30;
  integer stale_fdb = 0;
  integer stale_list = 0;

  integer wake_core_age = 0;
  integer wake_repl_age = 0;
  integer wake_bank_age [0:3];
  reg tctx_valid_before = 1'b0;
  reg tfdb_valid_before = 1'b0;
  reg trepl_valid_before = 1'b0;
  integer bank_index;

  always @(posedge clk) begin
    wake_core_age <= twake_core ? wake_core_age + 1 : 0;
    wake_repl_age <= twake_repl ? wake_repl_age + 1 : 0;
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1)
      wake_bank_age[bank_index] <= twake_bank[bank_index] ? wake_bank_age[bank_index] + 1 : 0;
    tctx_valid_before <= tctx_valid;
    tfdb_valid_before <= tfdb_valid;
    trepl_valid_before <= trepl_valid;
  end

  always @(posedge clk) begin
    tctx_done <= 1'b0;
    if (!core_rst_n) begin
      context_busy <= 1'b0;
    end else if (context_busy) begin
      if (!tctx_valid)
        fail("context request dropped before done");
      if (context_timer == 0) begin
        context_busy <= 1'b0;
        tctx_done <= 1'b1;
        context_served = context_served + 1;
        context_last_index = tctx_index;
        if (tctx_write)
          context_memory[tctx_index] = tctx_wdata;
        tctx_rdata <= context_memory[tctx_index];
      end else begin
        context_timer <= context_timer - 1;
      end
    end else if (tctx_valid && !tctx_done) begin
      if (!tctx_valid_before && (wake_core_age < 2))
        fail("context request less than two cycles after wake");
      context_busy <= 1'b1;
      context_timer <= random_range(context_delay_min, context_delay_max);
    end
  end

  always @(posedge clk) begin
    tfdb_rsp_valid <= 1'b0;
    tfdb_ready <= 1'b0;
    if (!core_rst_n) begin
      fdb_busy <= 1'b0;
    end else if (fdb_busy) begin
      if (fdb_timer == 0) begin
        fdb_busy <= 1'b0;
        tfdb_rsp_valid <= 1'b1;
        tfdb_rsp_tag <= fdb_request_tag;
        tfdb_rsp_status <= fdb_is_write ? 2'd0 : fdb_flips[fdb_address];
        tfdb_rsp_data <= fdb_is_write ? 120'd0 : fdb_memory[fdb_address];
        fdb_served = fdb_served + 1;
      end else begin
        if ((fdb_timer == 1) && (random_range(0, 99) < stale_percent)) begin
          tfdb_rsp_valid <= 1'b1;
          tfdb_rsp_tag <= fdb_request_tag ^ 5'd3;
          stale_fdb = stale_fdb + 1;
          tfdb_rsp_status <= 2'd2;
          tfdb_rsp_data <= {4{30'h2AAAAAAA}};
        end
        fdb_timer <= fdb_timer - 1;
      end
    end else if (tfdb_valid && tfdb_ready) begin
      fdb_busy <= 1'b1;
      fdb_timer <= random_range(2, 8);
      fdb_address = {tfdb_bank, tfdb_set, tfdb_way};
      fdb_is_write <= tfdb_write;
      fdb_request_tag <= tfdb_tag;
      if (tfdb_write) begin
        fdb_memory[fdb_address] = tfdb_data;
        fdb_flips[fdb_address] = tfdb_inject[7] + tfdb_inject[15];
      end
    end else if (tfdb_valid) begin
      if (!tfdb_valid_before && ((wake_core_age < 2) || (wake_bank_age[tfdb_bank] < 2)))
        fail("fdb request less than two cycles after wake");
      tfdb_ready <= random_range(0, 99) < 50;
    end
  end

  always @(posedge clk) begin
    trepl_rsp_valid <= 1'b0;
    if (trepl_valid && trepl_valid_before)
      fail("list request longer than one cycle");
    if (!core_rst_n) begin
      list_busy <= 1'b0;
    end else if (list_busy) begin
      if (list_timer == 0) begin
        list_busy <= 1'b0;
        trepl_rsp_valid <= 1'b1;
        trepl_rsp_tag <= list_request_tag;
        trepl_rsp_data <= list_is_write ? 64'd0 : (list_is_node ? node_memory[list_address] : head_memory[list_address[7:0]]);
        list_served = list_served + 1;
      end else begin
        if ((list_timer == 1) && (random_range(0, 99) < stale_percent)) begin
          trepl_rsp_valid <= 1'b1;
          trepl_rsp_tag <= list_request_tag ^ 3'd5;
          stale_list = stale_list + 1;
          trepl_rsp_data <= 64'h5555AAAA5555AAAA;
        end
        list_timer <= list_timer - 1;
      end
    end else if (trepl_valid) begin
      if (wake_repl_age < 2)
        fail("list request less than two cycles after wake");
      list_busy <= 1'b1;
      list_timer <= random_range(1, 8);
      list_is_write <= trepl_write;
      list_is_node <= trepl_node;
      list_address <= trepl_index;
      list_request_tag <= trepl_tag;
      if (trepl_write && trepl_node)
        node_memory[trepl_index] = trepl_wdata;
      if (trepl_write && !trepl_node)
        head_memory[trepl_index[7:0]] = {32'd0, trepl_wdata[31:0]};
    end
  end

  // event counts
  integer count_corr = 0;
  integer count_uncorr = 0;
  integer count_parity = 0;

  always @(posedge clk) begin
    if (evt_corr)
      count_corr = count_corr + 1;
    if (evt_uncorr)
      count_uncorr = count_uncorr + 1;
    if (evt_parity)
      count_parity = count_parity + 1;
  end

  // divider checks
  realtime last_reg_edge = 0.0;
  realtime reset_started = -100.0;
  reg core_rst_n_before = 1'b1;
  integer reset_cycle = 0;
  integer reg_edges = 0;
  reg divider_known = 1'b0;
  realtime test_mode_end = -100.0;

  always @(posedge clk) begin
    if (test_mode)
      test_mode_end = $realtime;
    if (!divider_known && (reset_started > 0.0) && ($realtime > reset_started + 4.0))
      divider_known = 1'b1;
  end

  always @(posedge reg_clk) begin
    if (divider_known && !test_mode && (($realtime - test_mode_end) > 3.0)) begin
      if (($realtime - last_reg_edge) < 1.99)
        fail("clk_reg period below 2 ns");
      if ((($realtime - last_reg_edge) > 2.01) && ((($realtime - last_reg_edge) > 3.01) || (($realtime - reset_started) > 6.0)))
        fail("clk_reg period stretched outside a reset start");
    end
    last_reg_edge = $realtime;
    reg_edges = reg_edges + 1;
  end

  always @(posedge clk) begin
    core_rst_n_before <= core_rst_n;
    if (!core_rst_n && core_rst_n_before)
      reset_started = $realtime;
    reset_cycle <= core_rst_n ? 0 : reset_cycle + 1;
    if ((reset_cycle == 1) && (reg_phase !== 1'b0))
      fail("divider phase not set by core reset");
  end

  always @(posedge clk) begin : phase_check
    reg phase;
    phase = reg_phase;
    #0.1;
    if (divider_known && !test_mode && (clk_reg !== phase))
      fail("reg_phase does not mark the clk_reg edge");
    if (test_mode && (clk_reg !== 1'b1))
      fail("divider gate closed in test mode");
  end

  // readies in register reset
  always @(posedge reg_clk) begin
    if (!u_regs.reset_n_delayed && (awvalid && awready || wvalid && wready || arvalid && arready))
      fail("AXI transfer taken while the register block is in reset");
  end

  // helpers
  task automatic clk_cycles(input integer count);
    begin
      repeat (count) @(posedge clk);
    end
  endtask

  task automatic wait_core_ready;
    begin
      while (!core_ready) @(posedge clk);
      @(posedge reg_clk);
      @(posedge reg_clk);
    end
  endtask

  task automatic wait_axi_ready;
    begin
      @(posedge reg_clk);
      while (!(awready && wready && arready)) @(posedge reg_clk);
    end
  endtask

  task automatic core_reset_pulse(input integer cycles);
    begin
      #(random_range(0, 99) * 0.01);
      rst_n = 1'b0;
      #(cycles * 1.0);
      rst_n = 1'b1;
    end
  endtask

  task automatic register_reset_pulse(input integer cycles);
    begin
      #(random_range(0, 199) * 0.01);
      reg_rst_n = 1'b0;
      #(cycles * 2.0);
      reg_rst_n = 1'b1;
      master_reset;
      model_reset;
    end
  endtask

  // table requests
  reg [31:0] context_reference [0:2047];
  reg [1:0] context_reference_flips [0:2047];

  task automatic table_setup(input [11:0] index, input [127:0] data, input [15:0] inject);
    begin
      write_check(16'h0024, {20'd0, index}, 4'hF, OKAY);
      model_write(16'h0024, {20'd0, index}, 4'hF);
      write_check(16'h0030, data[31:0], 4'hF, OKAY);
      write_check(16'h0034, data[63:32], 4'hF, OKAY);
      write_check(16'h0038, data[95:64], 4'hF, OKAY);
      write_check(16'h003C, data[127:96], 4'hF, OKAY);
      model_write(16'h0030, data[31:0], 4'hF);
      model_write(16'h0034, data[63:32], 4'hF);
      model_write(16'h0038, data[95:64], 4'hF);
      model_write(16'h003C, data[127:96], 4'hF);
      write_check(16'h0018, {16'd0, inject}, 4'hF, OKAY);
      model_write(16'h0018, {16'd0, inject}, 4'hF);
    end
  endtask

  task automatic table_command(input write, input [1:0] table_id, input [1:0] expected);
    begin
      write_check(16'h0020, {29'd0, table_id, write}, 4'hF, expected);
      model_tbl_cmd = {table_id, write};
      if (write && (expected == OKAY)) begin
        model[6][7] = 1'b0;
        model[6][15] = 1'b0;
      end
    end
  endtask

  function [63:0] flip_mask(input [15:0] inject);
    begin
      flip_mask = 64'd0;
      if (inject[7])
        flip_mask = flip_mask ^ (64'd1 << inject[6:0]);
      if (inject[15])
        flip_mask = flip_mask ^ (64'd1 << inject[14:8]);
    end
  endfunction

  task automatic check_registers;
    integer address;
    begin
      for (address = 0; address <= 16'h64; address = address + 4)
        read_check(address, expected_value(address), listed(address) ? OKAY : SLVERR);
    end
  endtask

  task automatic context_write(input [10:0] index, input [31:0] data, input [15:0] inject);
    reg [63:0] mask;
    begin
      table_setup({1'b0, index}, {96'd0, data}, inject);
      table_command(1'b1, 2'd0, OKAY);
      reference_data = data;
      mask = flip_mask(inject);
      #0.01;
      if (context_memory[index] !== (reference_code ^ mask[38:0]))
        fail("context word stored with the wrong code or injection");
      context_reference[index] = data;
      context_reference_flips[index] = (inject[7] ? 2'd1 : 2'd0) + (inject[15] ? 2'd1 : 2'd0);
    end
  endtask

  task automatic context_read(input [10:0] index);
    integer flips;
    integer corr_before;
    integer uncorr_before;
    begin
      corr_before = count_corr;
      uncorr_before = count_uncorr;
      table_setup({1'b0, index}, 128'd0, 16'd0);
      table_command(1'b0, 2'd0, OKAY);
      flips = context_reference_flips[index];
      model_tbl_status = flips;
      model[12] = context_reference[index];
      model[13] = 32'd0;
      model[14] = 32'd0;
      model[15] = 32'd0;
      if (flips == 2) begin
        read_issue(16'h0030, 32'd0, OKAY, 1'b0);
        read_wait_all;
        model[12] = r_log[r_issued - 1];
      end else begin
        read_check(16'h0030, context_reference[index], OKAY);
      end
      read_check(16'h0028, flips, OKAY);
      if ((count_corr - corr_before) != ((flips == 1) ? 1 : 0))
        fail("corrected event count");
      if ((count_uncorr - uncorr_before) != ((flips == 2) ? 1 : 0))
        fail("uncorrectable event count");
    end
  endtask

  task automatic fdb_access(input write, input [11:0] index, input [119:0] data, input [15:0] inject);
    integer served_before;
    begin
      served_before = fdb_served;
      table_setup(index, {8'd0, data}, inject);
      table_command(write, 2'd1, OKAY);
      if (fdb_served != served_before + 1)
        fail("fdb request not served exactly once");
      if (write) begin
        if (fdb_memory[index] !== data)
          fail("fdb entry written with the wrong data or index");
        if (fdb_flips[index] != (inject[7] + inject[15]))
          fail("fdb injection not passed");
      end else begin
        model_tbl_status = fdb_flips[index];
        model[12] = fdb_memory[index][31:0];
        model[13] = fdb_memory[index][63:32];
        model[14] = fdb_memory[index][95:64];
        model[15] = {8'd0, fdb_memory[index][119:96]};
        read_check(16'h0030, model[12], OKAY);
        read_check(16'h0034, model[13], OKAY);
        read_check(16'h0038, model[14], OKAY);
        read_check(16'h003C, model[15], OKAY);
        read_check(16'h0028, model_tbl_status, OKAY);
      end
    end
  endtask

  task automatic list_access(input write, input node, input [9:0] index, input [63:0] data, input [15:0] inject);
    reg [63:0] word;
    reg [63:0] stored;
    integer parity_before;
    begin
      parity_before = count_parity;
      table_setup({2'd0, index}, {64'd0, data}, inject);
      table_command(write, node ? 2'd3 : 2'd2, OKAY);
      if (write) begin
        if (node)
          word = {^data[62:0], data[62:0]} ^ flip_mask(inject);
        else
          word = {32'd0, ^data[30:0], data[30:0]} ^ (flip_mask(inject) & 64'hFFFFFFFF);
        stored = node ? node_memory[index] : head_memory[index[7:0]];
        if (stored !== word)
          fail("list word stored with the wrong parity or injection");
      end else begin
        stored = node ? node_memory[index] : head_memory[index[7:0]];
        model_tbl_status = (node ? ^stored[63:0] : ^stored[31:0]) ? 2'd2 : 2'd0;
        model[12] = node ? stored[31:0] : {1'b0, stored[30:0]};
        model[13] = node ? {1'b0, stored[62:32]} : 32'd0;
        model[14] = 32'd0;
        model[15] = 32'd0;
        read_check(16'h0030, model[12], OKAY);
        read_check(16'h0034, model[13], OKAY);
        read_check(16'h0028, model_tbl_status, OKAY);
        if ((count_parity - parity_before) != ((model_tbl_status == 2) ? 1 : 0))
          fail("parity event count");
      end
    end
  endtask

  // root gate measurement
  integer gated_edges = 0;

  always @(posedge gated_clk) begin
    gated_edges = gated_edges + 1;
  end

  task automatic gate_expect(input integer edges, input [8*96-1:0] message);
    begin
      if (gated_edges != edges) begin
        $display("  gated edges %0d, expected %0d", gated_edges, edges);
        fail(message);
      end
    end
  endtask

  // age ticks
  integer tick_count = 0;
  integer last_tick_cycle = 0;
  integer cycle_count = 0;
  integer tick_interval = 0;

  always @(posedge clk) begin
    cycle_count = cycle_count + 1;
    if (age_tick) begin
      tick_interval = cycle_count - last_tick_cycle;
      last_tick_cycle = cycle_count;
      tick_count = tick_count + 1;
    end
  end

  task automatic count_ticks(input integer cycles);
    begin
      @(negedge clk);
      tick_count = 0;
      repeat (cycles) @(negedge clk);
    end
  endtask

  // partition reset behind the gate
  integer partition_reset_edges = 0;

  always @(posedge gated_clk) begin
    if (!partition_rst_n)
      partition_reset_edges = partition_reset_edges + 1;
  end

  // test sequence
  integer step;
  integer offset;
  integer length;
  integer value;
  reg [31:0] read_back;
  reg [15:0] address;
  reg [31:0] data;
  reg [3:0] strobe;
  integer low_cycles;
  integer served_before;
  reg [127:0] wide;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    for (step = 0; step < 4096; step = step + 1) begin
      fdb_flips[step] = 2'd0;
      fdb_memory[step] = 120'd0;
    end
    for (step = 0; step < 1024; step = step + 1)
      node_memory[step] = 64'd0;
    for (step = 0; step < 256; step = step + 1)
      head_memory[step] = 64'd0;
    for (step = 0; step < 2048; step = step + 1) begin
      context_memory[step] = 39'd0;
      context_reference[step] = 32'd0;
      context_reference_flips[step] = 2'd0;
    end
    for (step = 0; step < 4; step = step + 1)
      wake_bank_age[step] = 0;
    model_reset;

    // power-up: both resets at their minimum length
    clk_cycles(5);
    fork
      core_reset_pulse(8);
      register_reset_pulse(4);
    join
    if ((clk_reg === 1'bx) || (reg_phase === 1'bx))
      fail("divider still unknown after the first core reset");
    wait_axi_ready;
    $display("reset values");
    check_registers;
    wait_core_ready;
    check_registers;

    $display("random register traffic");
    for (step = 0; step < 300; step = step + 1) begin
      bready_percent = random_range(20, 100);
      rready_percent = random_range(20, 100);
      valid_delay_max = random_range(0, 4);
      case (random_range(0, 5))
        0: address = 16'h0004;
        1: address = random_range(0, 24) * 4;
        2: address = 16'h0030 + random_range(0, 3) * 4;
        3: address = random_range(0, 65535);
        4: address = 16'h000C;
        default: address = 16'h0014 + random_range(0, 1) * 4 + (random_range(0, 1) ? 16'h0010 : 16'h0000);
      endcase
      if (address == 16'h0020)
        address = 16'h0024;
      data = {$random(seed)};
      strobe = random_range(0, 15);
      if (random_range(0, 1)) begin
        write_check(address, data, strobe, listed(address) ? OKAY : SLVERR);
        model_write(address, data, strobe);
      end
      read_check(address, expected_value(address), listed(address) ? OKAY : SLVERR);
    end
    check_registers;

    $display("concurrent streams with stalled responses");
    valid_delay_max = 0;
    bready_percent = 5;
    rready_percent = 5;
    fork
      begin : writer
        integer index;
        for (index = 0; index < 120; index = index + 1) begin
          address = 16'h0030 + random_range(0, 3) * 4;
          if (index % 7 == 3)
            address = 16'h1000 + index;
          data = {$random(seed)};
          write_issue(address, data, 4'hF, listed(address) ? OKAY : SLVERR, 1'b1);
          model_write(address, data, 4'hF);
          if (index == 60)
            bready_percent = 100;
        end
      end
      begin : reader
        integer index;
        reg [15:0] read_address;
        for (index = 0; index < 120; index = index + 1) begin
          read_address = (index % 3 == 0) ? 16'h0000 : ((index % 3 == 1) ? (16'h0040 + (index % 9) * 4) : (16'h0100 + index));
          read_issue(read_address, expected_value(read_address), listed(read_address) ? OKAY : SLVERR, 1'b1);
          if (index == 60)
            rready_percent = 100;
        end
      end
    join
    write_wait_all;
    read_wait_all;
    bready_percent = 70;
    rready_percent = 70;
    valid_delay_max = 3;
    check_registers;

    $display("table round trips");
    context_write(11'd5, 32'hDEADBEEF, 16'h0000);
    context_read(11'd5);
    context_write(11'd2047, 32'h12345678, 16'h0085);
    read_check(16'h0018, 32'h00000005, OKAY);
    context_read(11'd2047);
    context_write(11'd100, 32'hCAFEF00D, 16'h9E83);
    context_read(11'd100);
    context_write(11'd101, 32'h0F0F0F0F, 16'h00A6);
    context_read(11'd101);
    table_setup(12'd5, 128'd0, 16'h8182);
    table_command(1'b0, 2'd0, OKAY);
    read_check(16'h0018, 32'h00008182, OKAY);
    fdb_access(1'b1, 12'hABC, {8'h5A, 112'h0123456789ABCDEF0123456789AB}, 16'h0000);
    fdb_access(1'b0, 12'hABC, 120'd0, 16'h0000);
    fdb_access(1'b1, 12'h003, {4{30'h3A5A5A5A}}, 16'h0087);
    fdb_access(1'b0, 12'h003, 120'd0, 16'h0000);
    fdb_access(1'b1, 12'hC01, {4{30'h15555555}}, 16'h9B87);
    fdb_access(1'b0, 12'hC01, 120'd0, 16'h0000);
    list_access(1'b1, 1'b0, 10'd17, 64'h00000000_3FFFFFFF, 16'h0000);
    list_access(1'b0, 1'b0, 10'd17, 64'd0, 16'h0000);
    list_access(1'b1, 1'b0, 10'd18, 64'h00000000_12345678, 16'h0083);
    list_access(1'b0, 1'b0, 10'd18, 64'd0, 16'h0000);
    list_access(1'b1, 1'b1, 10'd1023, 64'h7FFFFFFF_FFFFFFFF, 16'h0000);
    list_access(1'b0, 1'b1, 10'd1023, 64'd0, 16'h0000);
    list_access(1'b1, 1'b1, 10'd513, 64'h01234567_89ABCDEF, 16'h00BF);
    list_access(1'b0, 1'b1, 10'd513, 64'd0, 16'h0000);
    list_access(1'b1, 1'b1, 10'd514, 64'h01234567_89ABCDEF, 16'hA1A0);
    list_access(1'b0, 1'b1, 10'd514, 64'd0, 16'h0000);
    for (step = 0; step < 60; step = step + 1) begin
      value = random_range(0, 7);
      data = {$random(seed)};
      case (value)
        0: context_write(random_range(0, 15), data, random_range(0, 1) ? (16'h0080 | random_range(0, 38)) : 16'h0000);
        1: context_read(random_range(0, 15));
        2: fdb_access(1'b1, random_range(0, 4095) & 12'hC0F, {data, data, data, 24'h0}, random_range(0, 1) ? 16'h0080 | random_range(0, 127) : 16'h0000);
        3: fdb_access(1'b0, random_range(0, 4095) & 12'hC0F, 120'd0, 16'h0000);
        4: list_access(1'b1, 1'b0, random_range(0, 15), {32'd0, data}, random_range(0, 1) ? 16'h0080 | random_range(0, 31) : 16'h0000);
        5: list_access(1'b0, 1'b0, random_range(0, 15), 64'd0, 16'h0000);
        6: list_access(1'b1, 1'b1, random_range(0, 15), {data, ~data}, random_range(0, 1) ? 16'h0080 | random_range(0, 63) : 16'h0000);
        default: list_access(1'b0, 1'b1, random_range(0, 15), 64'd0, 16'h0000);
      endcase
    end
    check_registers;

    $display("interrupts");
    write_check(16'h0014, 32'h1F, 4'hF, OKAY);
    model_write(16'h0014, 32'h1F, 4'hF);
    @(posedge reg_clk);
    if (irq)
      fail("irq without a status bit");
    @(posedge reg_clk);
    irq_evt <= 4'b0100;
    @(posedge reg_clk);
    irq_evt <= 4'b0000;
    clk_cycles(6);
    if (!irq)
      fail("irq not raised by an event");
    model[4] = 32'h4;
    read_check(16'h0010, 32'h4, OKAY);
    write_check(16'h0010, 32'h4, 4'h0, OKAY);
    read_check(16'h0010, 32'h4, OKAY);
    write_check(16'h0010, 32'h4, 4'h1, OKAY);
    model[4] = 32'h0;
    read_check(16'h0010, 32'h0, OKAY);
    clk_cycles(2);
    if (irq)
      fail("irq not cleared");

    $display("table request before core ready");
    fork
      core_reset_pulse(8);
    join
    clk_cycles(12);
    served_before = context_served;
    table_setup(12'd5, 128'd0, 16'h0000);
    table_command(1'b0, 2'd0, SLVERR);
    model[4] = 32'h10;
    read_check(16'h0010, 32'h10, OKAY);
    read_check(16'h0008, 32'h0, OKAY);
    clk_cycles(4);
    if (!irq)
      fail("irq not raised by a refused table request");
    write_check(16'h0010, 32'h10, 4'hF, OKAY);
    model[4] = 32'h0;
    if (context_served != served_before)
      fail("refused request reached the context table");
    wait_core_ready;
    context_read(11'd5);

    $display("core reset in every cycle of a slow table request");
    context_delay_min = 20;
    context_delay_max = 20;
    value = 0;
    for (offset = 0; offset < 36; offset = offset + 1) begin
      wait_core_ready;
      context_write(11'd7, 32'h77770000 + offset, 16'h0000);
      if (offset % 2)
        context_read(11'd7);
      table_setup(12'd7, 128'd0, 16'h0000);
      served_before = context_served;
      write_issue(16'h0020, {29'd0, 2'd0, 1'b0}, 4'hF, OKAY, 1'b0);
      model_tbl_cmd = 3'd0;
      clk_cycles(offset);
      core_reset_pulse(8);
      write_wait_all;
      clk_cycles(8);
      if (b_received != b_issued)
        fail("duplicate or missing write response");
      if ((b_log[b_issued - 1] == OKAY) && (context_served != served_before + 1))
        fail("request answered OKAY without being served");
      if (b_log[b_issued - 1] == SLVERR)
        value = value + 1;
      wait_core_ready;
      write_check(16'h0010, 32'h1F, 4'hF, OKAY);
      model[4] = 32'h0;
      context_read(11'd7);
    end
    $display("  %0d of 36 answered SLVERR", value);
    context_delay_min = 1;
    context_delay_max = 4;

    $display("register reset with a table request outstanding");
    context_delay_min = 40;
    context_delay_max = 40;
    for (offset = 0; offset < 60; offset = offset + 1) begin
      register_reset_pulse(4);
      wait_axi_ready;
      context_write(11'd20, 32'hAAAA0000 + offset, 16'h0000);
      context_write(11'd21, 32'h55550000 + offset, 16'h0000);
      register_reset_pulse(4);
      wait_axi_ready;
      table_setup(12'd20, 128'd0, 16'h0000);
      served_before = context_served;
      write_issue(16'h0020, {29'd0, 2'd0, 1'b0}, 4'hF, OKAY, 1'b0);
      clk_cycles(offset);
      register_reset_pulse(4);
      write_issue(16'h0024, 32'd21, 4'hF, OKAY, 1'b1);
      model_write(16'h0024, 32'd21, 4'hF);
      write_issue(16'h0020, {29'd0, 2'd0, 1'b0}, 4'hF, OKAY, 1'b1);
      model_tbl_cmd = 3'd0;
      write_wait_all;
      if (context_last_index != 11'd21)
        fail("new request completed by the earlier one");
      if (context_served != served_before + 2)
        fail("context table accessed without a request");
      read_check(16'h0030, 32'h55550000 + offset, OKAY);
    end
    context_delay_min = 1;
    context_delay_max = 4;

    $display("age timer");
    write_check(16'h000C, 32'd7, 4'hF, OKAY);
    write_check(16'h0004, 32'h2, 4'hF, OKAY);
    model_write(16'h000C, 32'd7, 4'hF);
    model_write(16'h0004, 32'h2, 4'hF);
    clk_cycles(20);
    count_ticks(70);
    if ((tick_count != 10) || (tick_interval != 7))
      fail("age tick period");
    write_check(16'h000C, 32'd1, 4'hF, OKAY);
    clk_cycles(10);
    count_ticks(20);
    if (tick_count != 20)
      fail("age tick period of one");
    write_check(16'h000C, 32'd0, 4'hF, OKAY);
    clk_cycles(5);
    count_ticks(40);
    if (tick_count != 0)
      fail("age tick with period zero");
    write_check(16'h000C, 32'd3, 4'hF, OKAY);
    write_check(16'h0004, 32'h0, 4'hF, OKAY);
    model_write(16'h000C, 32'd3, 4'hF);
    model_write(16'h0004, 32'h0, 4'hF);
    clk_cycles(5);
    count_ticks(40);
    if (tick_count != 0)
      fail("age tick while aging is disabled");

    $display("root gate");
    wait_core_ready;
    clk_cycles(40);
    @(posedge clk);
    gated_edges = 0;
    clk_cycles(10);
    gate_expect(0, "gate not closed when idle");
    @(posedge clk);
    gate_wake <= 1'b1;
    @(posedge clk);
    gate_wake <= 1'b0;
    #0.1;
    gate_expect(0, "gated edge at the end of the wake cycle");
    @(posedge clk);
    #0.1;
    gate_expect(1, "no gated edge one cycle after the wake cycle");
    clk_cycles(20);
    gate_expect(16, "gate not open for sixteen cycles after wake");
    gated_edges = 0;
    @(posedge clk);
    gate_busy <= 1'b1;
    clk_cycles(30);
    gate_busy <= 1'b0;
    clk_cycles(30);
    gate_expect(30 + 15, "gate with busy");
    gated_edges = 0;
    @(posedge clk);
    gate_hold <= 1'b1;
    clk_cycles(10);
    gate_hold <= 1'b0;
    clk_cycles(30);
    gate_expect(10 + 15, "gate with hold_open");
    @(negedge clk);
    gated_edges = 0;
    test_mode = 1'b1;
    clk_cycles(10);
    @(negedge clk);
    test_mode = 1'b0;
    gate_expect(10, "gate closed in test mode");
    clk_cycles(5);

    $display("reset minimum lengths");
    for (step = 0; step < 24; step = step + 1) begin
      for (value = 0; value < 8; value = value + 1) begin
        data = {$random(seed)};
        write_check(16'h0030 + 4 * (value % 4), data, 4'hF, OKAY);
        model_write(16'h0030 + 4 * (value % 4), data, 4'hF);
      end
      write_check(16'h0004, 32'h7, 4'hF, OKAY);
      model_write(16'h0004, 32'h7, 4'hF);
      wait_core_ready;
      clk_cycles(random_range(20, 25));
      length = step % 3;
      low_cycles = 0;
      partition_reset_edges = 0;
      valid_delay_max = 0;
      fork
        begin
          if (length != 1)
            core_reset_pulse(8);
        end
        begin
          if (length != 0)
            register_reset_pulse(4);
          read_issue(16'h0004, (length == 0) ? 32'h7 : 32'h0, OKAY, 1'b1);
          write_issue(16'h0014, 32'h3, 4'hF, OKAY, 1'b1);
          read_wait_all;
          write_wait_all;
        end
        begin : measure
          integer index;
          for (index = 0; index < 20; index = index + 1) begin
            @(posedge clk);
            if (!core_rst_n)
              low_cycles = low_cycles + 1;
          end
        end
      join
      valid_delay_max = 3;
      if ((length != 1) && ((low_cycles < 7) || (low_cycles > 9)))
        fail("core reset shorter than seven cycles after synchronization");
      if ((length != 1) && (partition_reset_edges < 7)) begin
        $display("  partition reset edges %0d", partition_reset_edges);
        fail("gated partition saw too few reset edges");
      end
      if ((length != 1) && (step < 3))
        $display("  core reset low %0d cycles, partition reset edges %0d", low_cycles, partition_reset_edges);
      model_write(16'h0014, 32'h3, 4'hF);
      wait_core_ready;
      context_write(11'd9, 32'h9000 + step, 16'h0000);
      context_read(11'd9);
    end

    clk_cycles(20);
    if (b_received != b_issued)
      fail("write responses left over");
    if (r_received != r_issued)
      fail("read responses left over");
    $display("served: context %0d, fdb %0d, list %0d, stale fdb %0d, stale list %0d", context_served, fdb_served, list_served, stale_fdb, stale_list);
    if (errors == 0)
      $display("PASS ebr_ctrl_unit_tb");
    else
      $display("FAIL ebr_ctrl_unit_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("  aw %b/%b w %b/%b ar %b/%b b %0d/%0d r %0d/%0d core_ready %b busy %b synced %b idle %b state %0d", awvalid, awready, wvalid, wready, arvalid, arready, b_issued, b_received, r_issued, r_received, core_ready, u_regs.table_busy, u_regs.engine_synced, engine_idle, u_engine.state);
    $display("FAIL ebr_ctrl_unit_tb: time-out");
    $finish;
  end

endmodule
