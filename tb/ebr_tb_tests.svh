  // resets
  real reset_started = 0.0;
  longint reset_cycle = 0;

  task automatic initial_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    monitors_on = 1'b1;
  endtask

  // called on a falling edge; the reset starts at a random point of the cycle,
  // or of its low half to hit a chosen cycle, never on an edge
  task automatic assert_reset(input bit core, input bit register, input bit anywhere);
    real offset = period_ns * (0.05 + 0.4 * $urandom_range(0, 1000) / 1000.0);
    if (anywhere && $urandom_range(0, 1) != 0)
      offset += period_ns * 0.5;
    #(offset);
    reset_started = $realtime;
    reset_cycle = cycle;
    if (register) begin
      reg_rst_n = 1'b0;
      axi_abort = 1'b1;
      axi_settling = 1'b1;
    end
    if (core) begin
      rst_n = 1'b0;
      ingress_flush = 1'b1;
      repeat (5) @(posedge clk);
      @(negedge clk);
      abandon_all();
    end
  endtask

  // minimum lengths at the pins, in clk cycles
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REGISTER_RESET_CYCLES = 9;

  // each asserted reset rises on its own, at its length counted from the
  // assertion
  task automatic release_reset(input int core_cycles = CORE_RESET_CYCLES,
                               input int register_cycles = REGISTER_RESET_CYCLES);
    realtime core_end = reset_started + core_cycles * period_ns;
    realtime register_end = reset_started + register_cycles * period_ns;
    while (!rst_n || !reg_rst_n) begin
      realtime next = !rst_n && (reg_rst_n || core_end < register_end) ? core_end : register_end;
      if (next > $realtime)
        #(next - $realtime);
      if (!rst_n && core_end <= $realtime + 0.001)
        rst_n = 1'b1;
      if (!reg_rst_n && register_end <= $realtime + 0.001) begin
        reg_rst_n = 1'b1;
        axi_abort = 1'b0;
        axi_settling = 1'b0;
      end
    end
  endtask

  // figures
  task automatic print_header_interval();
    int interval = -1;
    if (header_window_count > 1)
      interval = int'((header_window_last - header_window_first) * 1000 / (header_window_count - 1));
    else
      fail("no headers in the measuring window");
    $display("FIGURE header_interval_milli %0d", interval);
  endtask

  // runs
  task automatic test_workload();
    egress_mode = 0;
    run_segment(1);
    run_segment(2);
    print_header_interval();
    if (latency_count == 0)
      fail("no unicast latency was measured");
    $display("unicast latency measured on %0d descriptors", latency_count);
    $display("FIGURE unicast_latency_max %0d", latency_max);
    $display("FIGURE cycles %0d", cycle);

    // windows for power: the steady headers, then an idle stretch once every gate has closed
    $display("FIGURE steady_start_ns %0d", longint'(header_window_first * period_ns));
    $display("FIGURE steady_end_ns %0d", longint'(header_window_last * period_ns));
    repeat (100) @(negedge clk);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
`ifdef EBR_GATE_CHECKS
    check_gates_closed("at the start of the idle window");
`endif
    repeat (2000) @(negedge clk);
`ifdef EBR_GATE_CHECKS
    check_gates_closed("at the end of the idle window");
`endif
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  // headers offered in every cycle with egr_ready high, without learning
  // and then with a new source in every header
  task automatic test_latency();
    egress_mode = 0;
    run_segment(1);
    for (int label = 2; label <= 3; label++) begin
      int judged = latency_count;
      int worst = latency_max;
      latency_max = 0;
      run_segment(label);
      $display("segment %0d: unicast latency judged on %0d descriptors, at most %0d cycles", label,
               latency_count - judged, latency_max);
      if (latency_count == judged)
        fail($sformatf("no unicast latency was judged in segment %0d", label));
      if (worst > latency_max)
        latency_max = worst;
    end
  endtask

  task automatic test_flood();
    int accepted_before;
    int interval;
    egress_mode = 0;
    run_segment(1);
    run_segment(2);
    interval = replica_interval(0);
    if (interval < 0)
      fail("no replicas in the measuring window");
    $display("FIGURE replica_interval_milli %0d", interval);

    run_segment(3);
    interval = replica_interval(1);
    $display("FIGURE pair_replica_interval_milli %0d", interval);
    if (interval < 0 || interval > 1000)
      fail($sformatf("two copies per header from one session: %0d thousandths of a cycle per replica, not one a cycle",
                     interval));

    egress_mode = 2;
    accepted_before = accepted_total;
    run_segment(4);
    wait (accepted_total != accepted_before);
    repeat (40) @(negedge clk);
    egress_mode = 0;
    run_segment(5);
    run_segment(6);
  endtask

  task automatic test_long_list();
    egress_mode = 0;
    run_segment(1);
    run_segment(2);
  endtask

  task automatic test_order();
    egress_mode = 1;
    axi_random = 1'b1;
    for (int label = 1; label <= 4; label++)
      run_segment(label);
  endtask

  task automatic test_ecc();
    egress_mode = 1;
    axi_random = 1'b1;
    for (int label = 1; label <= 9; label++)
      run_segment(label);
  endtask

  task automatic test_fdb();
    egress_mode = 0;
    axi_random = 1'b1;
    for (int label = 1; label <= 11; label++)
      run_segment(label);
    if (latency_count == 0)
      fail("no unicast latency was judged");
  endtask

  task automatic check_sweep_request(input int response, input string what);
    if (command_cycle - core_release_cycle < SWEEP_CYCLES)
      check_response(response, RESP_SLVERR, what);
  endtask

  bit request_done = 1'b0;

  task automatic request_thread(input int table_id, input logic [11:0] index);
    int response;
    table_request(table_id, 1'b0, index, response);
    check_response(response, RESP_OKAY, "table read");
    request_done = 1'b1;
  endtask

  // reads are answered while a table request is outstanding, and see it
  // busy. A read counts when its response came before the write response of
  // the request was first shown.
  int bvalid_edges = 0;

  always @(negedge reg_clk)
    if (s_axil_bvalid)
      bvalid_edges++;

  task automatic check_busy_reads();
    logic [31:0] value;
    int response;
    int sent;
    int shown;
    int answered = 0;
    int busy = 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      request_done = 1'b0;
      sent = commands_sent;
      fork
        request_thread(attempt[0] ? TABLE_FDB : TABLE_CONTEXT,
                       attempt[0] ? 12'(attempt * 301) : 12'(attempt * 1023 / 2));
      join_none
      wait (commands_sent != sent);
      shown = bvalid_edges;
      while (!request_done) begin
        axi_read(REG_STATUS, value, response);
        if (bvalid_edges == shown) begin
          answered++;
          busy += int'(value[1]);
        end
      end
      register_check(REG_STATUS, 32'h1, 32'h3);
    end
    $display("%0d STATUS reads answered during table requests, %0d of them busy", answered, busy);
    if (answered == 0)
      fail("no register read was answered while a table request was outstanding");
    else if (busy != answered)
      fail("STATUS.busy read 0 while a table request was outstanding");
  endtask

  task automatic test_regs();
    int response;
    egress_mode = 1;
    axi_random = 1'b1;
    axi_write(REG_TBL_CMD, 32'h0, response);
    check_sweep_request(response, "table request in the first cycle after reset");
    run_segment(1);
    run_segment(2);
    check_busy_reads();
    run_segment(3);
  endtask

  // core reset
  logic [127:0] spare_value;
  int spare_response = -1;
  longint spare_sent_cycle = 0;
  bit segment_done = 1'b0;

  task automatic spare_write(input int table_id, input logic [11:0] index, input logic [127:0] value);
    int response;
    table_write(table_id, index, value, response);
    spare_response = response;
  endtask

  task automatic segment_thread(input int label);
    run_segment(label);
    segment_done = 1'b1;
  endtask

  localparam int CUT_CORE = 0;
  localparam int CUT_REGISTER = 1;
  localparam int CUT_BOTH = 2;

  // an OKAY write was done, one cut by a core reset may have been done, and
  // one cut by a register reset alone completes in the core
  task automatic check_cut_write(input logic [127:0] value, input logic [127:0] written, input logic [127:0] mask,
                                 input int cut);
    logic [127:0] now = value & mask;
    bit is_new = now === (written & mask);
    bit is_old = now === (spare_value & mask);
    string answer = "none";
    string outcome = "not done";
    if (spare_response == RESP_OKAY)
      answer = "OKAY";
    if (spare_response == RESP_SLVERR)
      answer = "SLVERR";
    if (is_new)
      outcome = "done";
    $display("reset %0d cycles after a table write was sent: answer %s, write %s", reset_cycle - spare_sent_cycle,
             answer, outcome);
    if (cut == CUT_CORE && spare_response != RESP_OKAY && spare_response != RESP_SLVERR)
      fail($sformatf("table write around a core reset answered %0d", spare_response));
    if (cut != CUT_CORE && spare_response != RESP_OKAY && spare_response != RESP_ABORTED)
      fail($sformatf("table write around a register reset answered %0d", spare_response));
    if ((spare_response == RESP_OKAY || cut == CUT_REGISTER) && !is_new)
      fail($sformatf("table write (answer %0d) around a reset was not done: %032h, not %032h", spare_response, now,
                     written & mask));
    else if (!is_new && !is_old)
      fail($sformatf("table write cut by a reset left %032h, neither the old %032h nor the new %032h", now,
                     spare_value & mask, written & mask));
    spare_value = value;
  endtask

  task automatic first_access_after_core_reset();
    logic [31:0] value;
    int response;
    axi_read(REG_STATUS, value, response);
    check_response(response, RESP_OKAY, "STATUS read after core reset");
    if (cycle - core_release_cycle < SWEEP_CYCLES && value[0])
      fail("STATUS.ready set before the FDB sweep could end");
    table_request(TABLE_CONTEXT, 1'b0, 12'(SPARE_SESSION), response);
    check_sweep_request(response, "table request during the FDB sweep");
  endtask

  // Cycle 0 ends on the clk_reg edge that takes the TBL_CMD handshake, so
  // cycles 0 and 2 end on clk_reg edges and cycles 1 and 3 between them.
  // The master reports the handshake when it drives it, 1.5 cycles ahead.
  localparam int PHASE_CUTS = 8;
  bit reset_placed = 1'b0;
  int reset_command_cycle = 0;

  task automatic reset_in_command_cycle(input int due, input int wanted, input bit core, input bit register);
    wait (commands_due != due);
    repeat (wanted + 1) @(negedge clk);
    assert_reset(core, register, 1'b0);
    reset_placed = 1'b1;
  endtask

  task automatic place_reset_after_command(input int table_id, input logic [11:0] index,
                                           input logic [127:0] value, input int wanted, input bit core,
                                           input bit register);
    int due = commands_due;
    reset_placed = 1'b0;
    fork
      spare_write(table_id, index, value);
      reset_in_command_cycle(due, wanted, core, register);
    join_none
  endtask

  task automatic check_reset_cycle(input int wanted);
    reset_command_cycle = int'($ceil((reset_started - command_edge_time) / period_ns));
    spare_sent_cycle = command_edge_cycle - 1;
    if (reset_command_cycle != wanted)
      fail($sformatf("reset placed in cycle %0d of the TBL_CMD handshake, not %0d", reset_command_cycle, wanted));
  endtask

  task automatic test_core_reset();
    logic [127:0] value;
    logic [127:0] written;
    logic [1:0] status;
    int response;
    int sent;
    egress_mode = 1;
    axi_random = 1'b1;
    run_segment(1);
    table_read(TABLE_CONTEXT, 12'(SPARE_SESSION), spare_value, status, response);
    check_response(response, RESP_OKAY, "spare context read");
    for (int iteration = 0; iteration < 16 + PHASE_CUTS; iteration++) begin
      bit phased = iteration >= 16;
      spare_response = -1;
      segment_done = 1'b0;
      written = spare_value ^ 128'(32'(iteration + 1) << 24);
      if (iteration == 0) begin
        run_segment(10 + iteration);
        // every root gate closes after 16 idle cycles
        wait_drain(20000);
        repeat (300) @(negedge clk);
        assert_reset(1'b1, 1'b0, 1'b1);
        table_request(TABLE_CONTEXT, 1'b0, 12'(SPARE_SESSION), response);
        check_response(response, RESP_SLVERR, "table request during core reset");
      end else if (phased) begin
        place_reset_after_command(TABLE_CONTEXT, 12'(SPARE_SESSION), written, (iteration - 16) % 4, 1'b1, 1'b0);
        repeat ($urandom_range(0, 16)) @(negedge clk);
        run_segment(10 + iteration);
        wait (reset_placed);
      end else begin
        sent = commands_sent;
        fork
          spare_write(TABLE_CONTEXT, 12'(SPARE_SESSION), written);
        join_none
        repeat ($urandom_range(0, 16)) @(negedge clk);
        run_segment(10 + iteration);
        wait (commands_sent != sent);
        spare_sent_cycle = command_cycle;
        repeat (iteration - 1) @(negedge clk);
        assert_reset(1'b1, 1'b0, 1'b0);
      end
      fork
        segment_thread(40 + iteration);
      join_none
      if (iteration == 0)
        release_reset(60);
      else
        release_reset();
      if (phased)
        check_reset_cycle((iteration - 16) % 4);
      first_access_after_core_reset();
      wait (segment_done);
      if (iteration > 0) begin
        wait (spare_response != -1);
        table_read(TABLE_CONTEXT, 12'(SPARE_SESSION), value, status, response);
        check_cut_write(value, written, 128'hffffffff, CUT_CORE);
      end
    end
  endtask

  // register reset
  localparam logic [11:0] SPARE_ENTRY = 12'h427;
  localparam int FDB_CUTS = 28;
  localparam int CONTEXT_CUTS = 8 + PHASE_CUTS;

  // CTRL.enable is 0 three clk_reg edges after the reset, and ing_ready two cycles later
  task automatic close_ingress_later();
    repeat (12) @(negedge clk);
    ingress_closed = 1'b1;
  endtask

  // The FDB write is sent first and the traffic behind it. A context write
  // goes into traffic that already fills the bank, and the reset follows its
  // handshake within three cycles. The write then still waits for the headers
  // that it holds at the ingress when the reset clears TBL_INDEX.
  task automatic test_reg_reset();
    logic [127:0] value;
    logic [127:0] written;
    logic [127:0] mask;
    logic [11:0] index;
    logic [1:0] status;
    logic [31:0] word;
    int table_id;
    int offset;
    int response;
    int sent;
    egress_mode = 1;
    axi_random = 1'b1;
    run_segment(1);
    table_read(TABLE_FDB, SPARE_ENTRY, spare_value, status, response);
    for (int iteration = 0; iteration < FDB_CUTS + CONTEXT_CUTS; iteration++) begin
      bit to_context = iteration >= FDB_CUTS;
      bit phased = iteration >= FDB_CUTS + CONTEXT_CUTS - PHASE_CUTS;
      offset = to_context ? (iteration - FDB_CUTS) % 4 : iteration;
      table_id = to_context ? TABLE_CONTEXT : TABLE_FDB;
      index = to_context ? 12'(SPARE_SESSION) : SPARE_ENTRY;
      mask = to_context ? 128'hffffffff : {8'h0, {120{1'b1}}};
      if (iteration == FDB_CUTS)
        table_read(TABLE_CONTEXT, 12'(SPARE_SESSION), spare_value, status, response);
      segment_done = 1'b0;
      spare_response = -1;
      if (to_context)
        written = spare_value ^ 128'(32'(iteration - FDB_CUTS + 1) << 24);
      else
        written = {8'h0, 35'h0, 4'($urandom), 1'b0, 1'b1, 11'($urandom), 8'($urandom), 12'($urandom), $urandom,
                   16'($urandom)};
      sent = commands_sent;
      if (to_context) begin
        fork
          segment_thread(10 + iteration);
        join_none
        repeat ($urandom_range(20, 40)) @(negedge clk);
        if (phased)
          place_reset_after_command(table_id, index, written, offset, 1'b0, 1'b1);
        else
          fork
            spare_write(table_id, index, written);
          join_none
      end else begin
        fork
          spare_write(table_id, index, written);
        join_none
        repeat ($urandom_range(0, 24)) @(negedge clk);
        fork
          segment_thread(10 + iteration);
        join_none
      end
      if (phased) begin
        wait (reset_placed);
      end else begin
        wait (commands_sent != sent);
        spare_sent_cycle = command_cycle;
        repeat (offset) @(negedge clk);
        assert_reset(1'b0, 1'b1, 1'b0);
      end
      fork
        close_ingress_later();
      join_none
      release_reset();
      if (phased)
        check_reset_cycle(offset);

      // the first access must see its own data, not a stale table completion
      register_read(REG_ID, word);
      if (word !== 32'h45420100)
        fail($sformatf("first read after the register reset returned %08h, not the ID", word));
      register_check(REG_CTRL, 32'h0, 32'h7);
      ingress_must_idle = 1'b1;
      repeat (20) @(negedge clk);
      ingress_must_idle = 1'b0;
      ingress_closed = 1'b0;
      register_write(REG_CTRL, 32'h5);
      register_write(REG_IRQ_ENABLE, 32'h1f);

      wait (spare_response != -1);
      table_read(table_id, index, value, status, response);
      check_response(response, RESP_OKAY, "table read after the register reset");
      if (status != 2'd0)
        fail($sformatf("table %0d entry %03h read with status %0d", table_id, index, status));
      check_cut_write(value, written, mask, CUT_REGISTER);
      wait (segment_done);
    end
  endtask

  // both resets together
  task automatic test_both_reset();
    logic [127:0] value;
    logic [127:0] written;
    logic [1:0] status;
    int response;
    int sent;
    egress_mode = 1;
    axi_random = 1'b1;
    run_segment(1);
    table_read(TABLE_CONTEXT, 12'(SPARE_SESSION), spare_value, status, response);
    for (int iteration = 0; iteration < 16 + PHASE_CUTS; iteration++) begin
      bit phased = iteration >= 16;
      segment_done = 1'b0;
      spare_response = -1;
      written = spare_value ^ 128'(32'(iteration + 1) << 24);
      sent = commands_sent;
      if (phased)
        place_reset_after_command(TABLE_CONTEXT, 12'(SPARE_SESSION), written, (iteration - 16) % 4, 1'b1, 1'b1);
      else
        fork
          spare_write(TABLE_CONTEXT, 12'(SPARE_SESSION), written);
        join_none
      repeat ($urandom_range(0, 16)) @(negedge clk);
      run_segment(10 + iteration);
      if (phased) begin
        wait (reset_placed);
      end else begin
        wait (commands_sent != sent);
        spare_sent_cycle = command_cycle;
        repeat (iteration) @(negedge clk);
        assert_reset(1'b1, 1'b1, 1'b0);
      end
      fork
        segment_thread(40 + iteration);
      join_none
      release_reset();
      if (phased)
        check_reset_cycle((iteration - 16) % 4);
      wait (segment_done);
      wait (spare_response != -1);
      table_read(TABLE_CONTEXT, 12'(SPARE_SESSION), value, status, response);
      check_cut_write(value, written, 128'hffffffff, CUT_BOTH);
    end
  endtask
