`timescale 1ns / 1ps

module ebr_repl_unit_tb;

  reg clk;
  reg rst_n;

  reg         flood_valid;
  reg  [7:0]  flood_ni;
  reg  [10:0] flood_src;
  reg  [4:0]  flood_tag;
  wire        flood_credit;

  wire        rep_valid;
  wire [4:0]  rep_tag;
  wire [10:0] rep_session;
  wire        rep_last;
  wire        rep_drop;
  reg         rep_credit;

  reg         tbl_valid;
  reg         tbl_write;
  reg         tbl_node;
  reg  [9:0]  tbl_index;
  reg  [2:0]  tbl_tag;
  reg  [63:0] tbl_wdata;
  wire        tbl_rsp_valid;
  wire [2:0]  tbl_rsp_tag;
  wire [63:0] tbl_rsp_data;

  wire        idle;
  wire        evt_parity;
  wire [3:0]  scan_out;

  ebr_repl dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .flood_valid   (flood_valid),
    .flood_ni      (flood_ni),
    .flood_src     (flood_src),
    .flood_tag     (flood_tag),
    .flood_credit  (flood_credit),
    .rep_valid     (rep_valid),
    .rep_tag       (rep_tag),
    .rep_session   (rep_session),
    .rep_last      (rep_last),
    .rep_drop      (rep_drop),
    .rep_credit    (rep_credit),
    .tbl_valid     (tbl_valid),
    .tbl_write     (tbl_write),
    .tbl_node      (tbl_node),
    .tbl_index     (tbl_index),
    .tbl_tag       (tbl_tag),
    .tbl_wdata     (tbl_wdata),
    .tbl_rsp_valid (tbl_rsp_valid),
    .tbl_rsp_tag   (tbl_rsp_tag),
    .tbl_rsp_data  (tbl_rsp_data),
    .idle          (idle),
    .evt_parity    (evt_parity)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  integer cycle;
  integer errors;

  initial begin
    cycle = 0;
    errors = 0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // outputs stay stale for a cycle after rst_n falls and are cleared a cycle after that
  integer reset_hold;
  integer ex_flush_to;
  integer fq_flush_to;
  wire    settling;

  initial begin
    reset_hold = 0;
    ex_flush_to = 0;
    fq_flush_to = 0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      reset_hold <= 2;
    else if (reset_hold > 0)
      reset_hold <= reset_hold - 1;
  end

  assign settling = !rst_n || reset_hold != 0;

  task automatic fail(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %0s", cycle, what);
      if (errors > 20) begin
        $display("FAIL ebr_repl unit: too many errors");
        $finish;
      end
    end
  endtask

  // shadow tables
  reg [31:0] head_mem [0:255];
  reg [63:0] node_mem [0:1023];

  function automatic [31:0] head_word(input [9:0] first, input [10:0] count, input valid);
    reg [30:0] body;
    begin
      body = {9'd0, valid, count, first};
      head_word = {^body, body};
    end
  endfunction

  function automatic [63:0] node_word(input v0, input [10:0] s0, input v1, input [10:0] s1, input [9:0] next, input last);
    reg [62:0] body;
    begin
      body = {28'd0, last, next, s1, v1, s0, v0};
      node_word = {^body, body};
    end
  endfunction

  function automatic [9:0] chain(input integer position);
    chain = {position[1:0], position[9:2]};
  endfunction

  // table requests, one a cycle
  reg         tq_write [0:4095];
  reg         tq_node [0:4095];
  reg  [9:0]  tq_index [0:4095];
  reg  [63:0] tq_data [0:4095];
  integer     tq_put;
  integer     tq_get;
  reg         ta_read [0:4095];
  reg  [63:0] ta_data [0:4095];
  reg  [2:0]  ta_tag [0:4095];
  integer     ta_cycle [0:4095];
  integer     ta_put;
  integer     ta_get;
  reg  [2:0]  next_table_tag;

  initial begin
    tq_put = 0;
    tq_get = 0;
    ta_put = 0;
    ta_get = 0;
    next_table_tag = 3'd0;
  end

  task automatic table_put(input write, input node, input [9:0] index, input [63:0] data);
    begin
      tq_write[tq_put % 4096] = write;
      tq_node[tq_put % 4096] = node;
      tq_index[tq_put % 4096] = index;
      tq_data[tq_put % 4096] = data;
      tq_put = tq_put + 1;
    end
  endtask

  task automatic write_head(input [7:0] ni, input [31:0] word);
    table_put(1'b1, 1'b0, {2'd0, ni}, {32'd0, word});
  endtask

  task automatic write_node(input [9:0] node, input [63:0] word);
    table_put(1'b1, 1'b1, node, word);
  endtask

  // the top's table engine sends a request every few cycles at most, set table_gap to match
  integer table_gap;
  integer table_wait;

  initial begin
    table_gap = 0;
    table_wait = 0;
  end

  always @(posedge clk) begin
    tbl_valid <= 1'b0;
    if (table_wait > 0)
      table_wait <= table_wait - 1;
    if (!settling && table_wait == 0 && tq_get < tq_put) begin
      table_wait <= table_gap;
      tbl_valid <= 1'b1;
      tbl_write <= tq_write[tq_get % 4096];
      tbl_node <= tq_node[tq_get % 4096];
      tbl_index <= tq_index[tq_get % 4096];
      tbl_tag <= next_table_tag;
      tbl_wdata <= tq_data[tq_get % 4096];
      ta_read[ta_put % 4096] <= ~tq_write[tq_get % 4096];
      ta_tag[ta_put % 4096] <= next_table_tag;
      ta_cycle[ta_put % 4096] <= cycle;
      if (tq_node[tq_get % 4096]) begin
        ta_data[ta_put % 4096] <= node_mem[tq_index[tq_get % 4096]];
        if (tq_write[tq_get % 4096])
          node_mem[tq_index[tq_get % 4096]] <= tq_data[tq_get % 4096];
      end else begin
        ta_data[ta_put % 4096] <= {32'd0, head_mem[tq_index[tq_get % 4096][7:0]]};
        if (tq_write[tq_get % 4096])
          head_mem[tq_index[tq_get % 4096][7:0]] <= tq_data[tq_get % 4096][31:0];
      end
      ta_put <= ta_put + 1;
      tq_get <= tq_get + 1;
      next_table_tag <= next_table_tag + 3'd1;
    end
  end

  // table completions, in order and three cycles after the request
  always @(posedge clk) begin
    if (settling) begin
      ta_get <= ta_put;
    end else if (tbl_rsp_valid) begin
      if (ta_get >= ta_put)
        fail("table completion without a request");
      else begin
        if (tbl_rsp_tag !== ta_tag[ta_get % 4096])
          fail("table completion tag");
        // driven after edge k, so seen at edge k + 4 when it answers three cycles later
        if (cycle - ta_cycle[ta_get % 4096] != 4) begin
          $display("  latency %0d", cycle - ta_cycle[ta_get % 4096] - 1);
          fail("table completion latency");
        end
        if (ta_read[ta_get % 4096] && tbl_rsp_data !== ta_data[ta_get % 4096]) begin
          $display("  read %h expected %h", tbl_rsp_data, ta_data[ta_get % 4096]);
          fail("table read data");
        end
        ta_get <= ta_get + 1;
      end
    end
  end

  // expected replicas, {tag, session, last, drop}
  reg [17:0] expected [0:65535];
  integer    ex_put;
  integer    ex_get;
  integer    parity_expected;
  integer    parity_seen;

  initial begin
    ex_put = 0;
    ex_get = 0;
    parity_expected = 0;
    parity_seen = 0;
  end

  // a node word that the walk will find rewritten by a table write ahead of it
  reg        override_valid;
  reg [9:0]  override_node;
  reg [63:0] override_word;

  initial override_valid = 1'b0;

  task automatic expect_walk(input [7:0] ni, input [10:0] source, input [4:0] tag);
    reg [31:0] head;
    reg [63:0] word;
    reg [9:0]  node;
    integer    steps;
    integer    copies;
    integer    done;
    begin
      head = head_mem[ni];
      copies = 0;
      done = 0;
      if (^head) begin
        parity_expected = parity_expected + 1;
        done = 1;
      end else if (!head[21] || head[20:10] == 11'd0) begin
        done = 1;
      end
      node = head[9:0];
      steps = 0;
      while (!done && steps < head[20:10]) begin
        word = node_mem[node];
        if (override_valid && node == override_node)
          word = override_word;
        steps = steps + 1;
        if (^word) begin
          parity_expected = parity_expected + 1;
          done = 1;
        end else begin
          if (word[0] && word[11:1] != source) begin
            expected[ex_put % 65536] = {tag, word[11:1], 1'b0, 1'b0};
            ex_put = ex_put + 1;
            copies = copies + 1;
          end
          if (word[12] && word[23:13] != source) begin
            expected[ex_put % 65536] = {tag, word[23:13], 1'b0, 1'b0};
            ex_put = ex_put + 1;
            copies = copies + 1;
          end
          if (word[34])
            done = 1;
          node = word[33:24];
        end
      end
      if (copies == 0) begin
        expected[ex_put % 65536] = {tag, source, 1'b1, 1'b1};
        ex_put = ex_put + 1;
      end else begin
        expected[(ex_put - 1) % 65536][1] = 1'b1;
      end
    end
  endtask

  // flood sender with the top's eight credits
  reg  [7:0]  fq_ni [0:1023];
  reg  [10:0] fq_source [0:1023];
  reg  [4:0]  fq_tag [0:1023];
  integer     fq_put;
  integer     fq_get;
  integer     flood_credits;
  integer     last_flood_cycle;
  reg  [4:0]  next_flood_tag;

  initial begin
    fq_put = 0;
    fq_get = 0;
    flood_credits = 8;
    last_flood_cycle = 0;
    next_flood_tag = 5'd0;
  end

  task automatic flood(input [7:0] ni, input [10:0] source);
    begin
      expect_walk(ni, source, next_flood_tag);
      fq_ni[fq_put % 1024] = ni;
      fq_source[fq_put % 1024] = source;
      fq_tag[fq_put % 1024] = next_flood_tag;
      fq_put = fq_put + 1;
      next_flood_tag = next_flood_tag + 5'd1;
    end
  endtask

  wire credit_in = flood_credit && !settling;

  always @(posedge clk) begin
    flood_valid <= 1'b0;
    if (!rst_n) begin
      if (fq_get < fq_flush_to)
        fq_get <= fq_flush_to;
      flood_credits <= 8;
    end else begin
      if (fq_get < fq_put && flood_credits + credit_in > 0) begin
        flood_valid <= 1'b1;
        flood_ni <= fq_ni[fq_get % 1024];
        flood_src <= fq_source[fq_get % 1024];
        flood_tag <= fq_tag[fq_get % 1024];
        fq_get <= fq_get + 1;
        flood_credits <= flood_credits + credit_in - 1;
        last_flood_cycle <= cycle;
      end else begin
        flood_credits <= flood_credits + credit_in;
      end
      if (flood_credits + credit_in > 8)
        fail("flood credit overflow");
    end
  end

  // replica sink with the top's eight buffer entries
  reg     credit_hold;
  integer credits_owed;
  integer outstanding;
  integer rep_cycle [0:65535];
  integer phase_begin;

  initial begin
    credit_hold = 1'b0;
    credits_owed = 0;
    outstanding = 0;
    phase_begin = 0;
  end

  always @(posedge clk) begin
    rep_credit <= 1'b0;
    if (settling) begin
      credits_owed <= 0;
      outstanding <= 0;
      if (ex_get < ex_flush_to)
        ex_get <= ex_flush_to;
    end else begin
      if (!credit_hold && credits_owed + rep_valid > 0) begin
        rep_credit <= 1'b1;
        credits_owed <= credits_owed + rep_valid - 1;
      end else begin
        credits_owed <= credits_owed + rep_valid;
      end
      outstanding <= outstanding + rep_valid - rep_credit;
      if (outstanding + rep_valid > 8)
        fail("replica sent without a credit");
      if (rep_valid) begin
        rep_cycle[ex_get % 65536] <= cycle;
        if (ex_get >= ex_put) begin
          $display("  got tag %0d session %0d last %0d drop %0d", rep_tag, rep_session, rep_last, rep_drop);
          fail("unexpected replica");
        end else begin
          if ({rep_tag, rep_session, rep_last, rep_drop} !== expected[ex_get % 65536]) begin
            $display("  got tag %0d session %0d last %0d drop %0d", rep_tag, rep_session, rep_last, rep_drop);
            $display("  exp tag %0d session %0d last %0d drop %0d", expected[ex_get % 65536][17:13],
                     expected[ex_get % 65536][12:2], expected[ex_get % 65536][1], expected[ex_get % 65536][0]);
            fail("replica mismatch");
          end
          ex_get <= ex_get + 1;
        end
      end
      if (evt_parity)
        parity_seen <= parity_seen + 1;
    end
  end

  // queue bounds
  always @(posedge clk) begin
    if (!settling && dut.u_flood_queue.count > 8)
      fail("flood queue overflow");
    if (!settling && dut.u_head_reader.count > 4)
      fail("head buffer overflow");
    if (!settling && dut.u_replica_queue.count > 16)
      fail("replica queue overflow");
  end

  // idle must be low while work is inside
  always @(posedge clk) begin
    if (!settling && idle && cycle > last_flood_cycle + 2 && ex_get < ex_put && fq_get == fq_put)
      fail("idle with replicas outstanding");
    if (!settling && idle && ta_get < ta_put && cycle > ta_cycle[(ta_put - 1) % 4096] + 2)
      fail("idle with a table request outstanding");
  end

  // corner cases reached inside the walker
  integer seen_kill;
  integer seen_skip;
  integer seen_resume;
  integer seen_close;
  integer seen_full;

  initial begin
    seen_kill = 0;
    seen_skip = 0;
    seen_resume = 0;
    seen_close = 0;
    seen_full = 0;
  end

  always @(posedge clk) begin
    if (dut.u_walker.killed && (dut.u_walker.read_valid || dut.u_walker.resume))
      seen_kill <= seen_kill + 1;
    if (dut.u_walker.check_valid && !dut.u_walker.live)
      seen_skip <= seen_skip + 1;
    if (dut.u_walker.resume_issue)
      seen_resume <= seen_resume + 1;
    if (dut.u_walker.close_tail)
      seen_close <= seen_close + 1;
    if (!dut.u_walker.room)
      seen_full <= seen_full + 1;
  end

  task automatic wait_tables;
    begin
      while (tq_get < tq_put || ta_get < ta_put)
        @(negedge clk);
    end
  endtask

  task automatic wait_drained(input integer limit);
    integer start;
    begin
      start = cycle;
      while ((fq_get < fq_put || ex_get < ex_put || ta_get < ta_put || tq_get < tq_put || outstanding != 0)
             && cycle - start < limit)
        @(negedge clk);
      if (ex_get < ex_put)
        fail("replicas missing at time-out");
      repeat (6) @(negedge clk);
      if (!idle) begin
        $display("  busy: queue %0d table %0d head %0d walker %0d replica %0d", dut.queue_busy, dut.table_busy,
                 dut.head_busy, dut.walker_busy, dut.replica_busy);
        fail("not idle after drain");
      end
      if (parity_seen != parity_expected) begin
        $display("  parity events %0d expected %0d", parity_seen, parity_expected);
        fail("parity event count");
      end
    end
  endtask

  task automatic phase_start;
    phase_begin = ex_put;
  endtask

  task automatic phase_rate(input [8*32-1:0] name, input must_be_full);
    integer count;
    integer span;
    integer milli;
    begin
      count = ex_put - phase_begin;
      span = rep_cycle[(ex_put - 1) % 65536] - rep_cycle[phase_begin % 65536] + 1;
      milli = span * 1000 / count;
      $display("rate %0s: %0d descriptors in %0d cycles, interval %0d milli", name, count, span, milli);
      if (must_be_full && milli != 1000)
        fail("replica rate below one a cycle");
    end
  endtask

  task automatic pulse_reset(input integer length);
    begin
      ex_flush_to = ex_put;
      fq_flush_to = fq_put;
      rst_n = 1'b0;
      repeat (length) @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  integer i;
  integer start_cycle;

  initial begin
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    if (^{flood_credit, rep_valid, tbl_rsp_valid, idle, evt_parity, scan_out} === 1'bx)
      fail("control output unknown in reset");
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (!idle)
      fail("not idle after reset");

    // short lists
    write_head(8'd1, head_word(10'h005, 11'd1, 1'b1));
    write_node(10'h005, node_word(1, 11'd100, 1, 11'd101, 10'h000, 1));

    write_head(8'd2, head_word(10'h110, 11'd2, 1'b1));
    write_node(10'h110, node_word(1, 11'd200, 1, 11'd201, 10'h220, 0));
    write_node(10'h220, node_word(1, 11'd202, 1, 11'd203, 10'h3ff, 1));

    write_head(8'd3, head_word(10'h330, 11'd3, 1'b1));
    write_node(10'h330, node_word(1, 11'd300, 1, 11'd301, 10'h031, 0));
    write_node(10'h031, node_word(1, 11'd302, 1, 11'd303, 10'h232, 0));
    write_node(10'h232, node_word(1, 11'd304, 0, 11'd305, 10'h000, 1));

    write_head(8'd4, head_word(10'h140, 11'd1, 1'b1));
    write_node(10'h140, node_word(1, 11'd400, 0, 11'd0, 10'h000, 1));

    write_head(8'd5, head_word(10'h005, 11'd1, 1'b0));
    write_head(8'd6, head_word(10'h005, 11'd0, 1'b1));

    // end flag before the count, and the count before the end flag
    write_head(8'd7, head_word(10'h041, 11'd5, 1'b1));
    write_node(10'h041, node_word(1, 11'd700, 1, 11'd701, 10'h142, 0));
    write_node(10'h142, node_word(1, 11'd702, 1, 11'd703, 10'h243, 1));
    write_node(10'h243, node_word(1, 11'd704, 1, 11'd705, 10'h000, 1));
    write_head(8'd8, head_word(10'h350, 11'd2, 1'b1));
    write_node(10'h350, node_word(1, 11'd800, 1, 11'd801, 10'h251, 0));
    write_node(10'h251, node_word(1, 11'd802, 1, 11'd803, 10'h152, 0));
    write_node(10'h152, node_word(1, 11'd804, 1, 11'd805, 10'h000, 1));

    // parity errors in a head, a second node with readable nodes behind it, a first node
    write_head(8'd9, head_word(10'h005, 11'd1, 1'b1) ^ 32'h0000_0400);
    write_head(8'd10, head_word(10'h060, 11'd100, 1'b1));
    write_node(10'h060, node_word(1, 11'd810, 1, 11'd811, 10'h161, 0));
    write_node(10'h161, node_word(1, 11'd812, 1, 11'd813, 10'h262, 0) ^ 64'h0000_0000_0000_0004);
    write_node(10'h262, node_word(1, 11'd814, 1, 11'd815, 10'h363, 0));
    write_node(10'h363, node_word(1, 11'd816, 1, 11'd817, 10'h064, 1));
    write_head(8'd11, head_word(10'h170, 11'd4, 1'b1));
    write_node(10'h170, node_word(1, 11'd820, 1, 11'd821, 10'h060, 0) ^ 64'h0100_0000_0000_0000);
    write_head(8'd13, head_word(10'h071, 11'd2, 1'b1));
    write_node(10'h071, node_word(1, 11'd900, 0, 11'd0, 10'h172, 0));
    write_node(10'h172, node_word(1, 11'd901, 1, 11'd902, 10'h000, 1) ^ 64'h8000_0000_0000_0000);

    // a cycle in the list, cut by the count
    write_head(8'd14, head_word(10'h080, 11'd5, 1'b1));
    write_node(10'h080, node_word(1, 11'd910, 1, 11'd911, 10'h181, 0));
    write_node(10'h181, node_word(1, 11'd912, 1, 11'd913, 10'h080, 0));

    // last node without members
    write_head(8'd15, head_word(10'h090, 11'd2, 1'b1));
    write_node(10'h090, node_word(1, 11'd920, 1, 11'd921, 10'h191, 0));
    write_node(10'h191, node_word(0, 11'd922, 0, 11'd923, 10'h000, 1));

    wait_tables;

    // read back through the table port
    for (i = 1; i < 16; i = i + 1)
      table_put(1'b0, 1'b0, i[9:0], 64'd0);
    table_put(1'b0, 1'b1, 10'h161, 64'd0);
    table_put(1'b0, 1'b1, 10'h232, 64'd0);
    table_put(1'b0, 1'b1, 10'h363, 64'd0);
    wait_tables;

    // one flood at a time
    phase_start;
    flood(8'd1, 11'd100);
    wait_drained(200);
    flood(8'd1, 11'd101);
    wait_drained(200);
    flood(8'd1, 11'd150);
    wait_drained(200);
    flood(8'd2, 11'd200);
    wait_drained(200);
    flood(8'd2, 11'd202);
    wait_drained(200);
    flood(8'd2, 11'd203);
    wait_drained(200);
    flood(8'd3, 11'd300);
    wait_drained(200);
    flood(8'd3, 11'd304);
    wait_drained(200);
    flood(8'd4, 11'd400);
    wait_drained(200);
    flood(8'd4, 11'd401);
    wait_drained(200);
    flood(8'd5, 11'd100);
    wait_drained(200);
    flood(8'd6, 11'd100);
    wait_drained(200);
    flood(8'd7, 11'd1);
    wait_drained(200);
    flood(8'd8, 11'd1);
    wait_drained(200);
    flood(8'd9, 11'd1);
    wait_drained(200);
    flood(8'd10, 11'd1);
    wait_drained(200);
    flood(8'd11, 11'd1);
    wait_drained(200);
    flood(8'd13, 11'd900);
    wait_drained(200);
    flood(8'd14, 11'd1);
    wait_drained(200);
    flood(8'd15, 11'd1);
    wait_drained(200);
    flood(8'd15, 11'd921);
    wait_drained(200);
    $display("short lists: %0d descriptors, %0d parity events", ex_get, parity_seen);

    // the same floods back to back, errors next to good walks
    for (i = 0; i < 3; i = i + 1) begin
      flood(8'd10, 11'd810);
      flood(8'd1, 11'd100);
      flood(8'd13, 11'd900);
      flood(8'd2, 11'd202);
      flood(8'd11, 11'd1);
      flood(8'd9, 11'd1);
      flood(8'd3, 11'd1);
      flood(8'd4, 11'd400);
      flood(8'd14, 11'd913);
      flood(8'd15, 11'd921);
      flood(8'd7, 11'd703);
      flood(8'd5, 11'd1);
      flood(8'd8, 11'd800);
      flood(8'd6, 11'd1);
    end
    wait_drained(2000);
    $display("short lists back to back: %0d descriptors, %0d parity events", ex_get, parity_seen);

    // one list of 1,024 nodes over all four node SRAMs, members 2i and 2i+1
    for (i = 0; i < 1024; i = i + 1)
      write_node(chain(i), node_word(1, (2 * i) % 2048, 1, (2 * i + 1) % 2048, chain((i + 1) % 1024), i == 1023));
    write_head(8'd12, head_word(chain(0), 11'd1024, 1'b1));
    write_head(8'd20, head_word(chain(100), 11'd8, 1'b1));
    write_head(8'd21, head_word(chain(300), 11'd3, 1'b1));
    write_head(8'd22, head_word(chain(500), 11'd20, 1'b1));
    write_head(8'd23, head_word(chain(1020), 11'd10, 1'b1));
    write_head(8'd24, head_word(chain(200), 11'd1, 1'b1));
    write_head(8'd25, head_word(chain(600), 11'd1023, 1'b1));
    wait_tables;

    phase_start;
    flood(8'd12, 11'd1001);
    wait_drained(5000);
    phase_rate("list of 1024 nodes", 1);

    // count of 1,023 on a list that ends after 424 nodes
    flood(8'd25, 11'd2047);
    wait_drained(5000);

    // table reads and writes against a walk
    // node 5 is read by the walk before the writes and node 900 long after
    phase_start;
    override_valid = 1'b1;
    override_node = chain(900);
    override_word = node_word(1, 11'd77, 0, 11'd0, chain(901), 0);
    flood(8'd12, 11'd3);
    override_valid = 1'b0;
    start_cycle = cycle;
    while (cycle < start_cycle + 100)
      @(negedge clk);
    table_gap = 3;
    write_node(chain(5), node_word(1, 11'd66, 1, 11'd67, chain(6), 0));
    write_node(chain(900), node_word(1, 11'd77, 0, 11'd0, chain(901), 0));
    table_put(1'b0, 1'b1, chain(5), 64'd0);
    table_put(1'b0, 1'b1, chain(600), 64'd0);
    table_put(1'b0, 1'b0, 10'd12, 64'd0);
    table_put(1'b0, 1'b1, chain(900), 64'd0);
    for (i = 0; i < 16; i = i + 1)
      table_put(1'b0, 1'b1, chain(400 + 37 * i), 64'd0);
    wait_drained(5000);
    phase_rate("walk with table requests", 1);
    table_gap = 0;
    write_node(chain(5), node_word(1, 11'd10, 1, 11'd11, chain(6), 0));
    write_node(chain(900), node_word(1, 11'd1800, 1, 11'd1801, chain(901), 0));
    wait_tables;

    // credits withheld for 40 cycles in a walk
    flood(8'd12, 11'd7);
    start_cycle = cycle;
    while (cycle < start_cycle + 200)
      @(negedge clk);
    credit_hold = 1'b1;
    repeat (40) @(negedge clk);
    if (outstanding != 8)
      fail("replicas did not stop at eight");
    credit_hold = 1'b0;
    wait_drained(5000);

    // back to back floods of one session
    phase_start;
    for (i = 0; i < 24; i = i + 1)
      flood(8'd20, 11'd205);
    wait_drained(5000);
    phase_rate("floods of one session", 1);

    // back to back floods of several sessions and lists
    phase_start;
    for (i = 0; i < 12; i = i + 1) begin
      flood(8'd20, 11'd210);
      flood(8'd21, 11'd601);
      flood(8'd22, 11'd1001);
      flood(8'd23, 11'd2047);
      flood(8'd21, 11'd5);
    end
    wait_drained(5000);
    phase_rate("floods of several sessions", 1);

    // floods of one node each
    phase_start;
    for (i = 0; i < 40; i = i + 1)
      flood(8'd24, 11'd5 + i[10:0]);
    wait_drained(5000);
    phase_rate("lists of one node", 1);

    // one copy a flood
    phase_start;
    for (i = 0; i < 40; i = i + 1)
      flood(8'd24, 11'd400);
    wait_drained(5000);
    phase_rate("lists of one copy", 1);

    // node parity error in long walks, met at every phase of the walker's stalls
    write_node(chain(640), node_word(1, 11'd1280, 1, 11'd1281, chain(641), 0) ^ 64'h1);
    for (i = 0; i < 8; i = i + 1)
      write_head(8'd30 + i[7:0], head_word(chain(620 + i), 11'd100, 1'b1));
    wait_tables;
    phase_start;
    flood(8'd22, 11'd2);
    for (i = 0; i < 8; i = i + 1) begin
      flood(8'd30 + i[7:0], 11'd2);
      flood(8'd22, 11'd2);
    end
    flood(8'd25, 11'd1281);
    flood(8'd20, 11'd2);
    wait_drained(5000);
    phase_rate("walks ending in a parity error", 1);
    write_node(chain(640), node_word(1, 11'd1280, 1, 11'd1281, chain(641), 0));
    wait_tables;

    // reset in the middle of a walk
    flood(8'd12, 11'd9);
    flood(8'd20, 11'd9);
    start_cycle = cycle;
    while (cycle < start_cycle + 150)
      @(negedge clk);
    pulse_reset(3);
    flood(8'd2, 11'd202);
    flood(8'd20, 11'd9);
    wait_drained(2000);

    // one-cycle reset with table requests and withheld credits, flood in the first cycle after
    flood(8'd12, 11'd9);
    start_cycle = cycle;
    while (cycle < start_cycle + 120)
      @(negedge clk);
    credit_hold = 1'b1;
    for (i = 0; i < 8; i = i + 1)
      table_put(1'b0, 1'b1, chain(700 + i), 64'd0);
    repeat (3) @(negedge clk);
    pulse_reset(1);
    credit_hold = 1'b0;
    flood(8'd21, 11'd601);
    table_put(1'b0, 1'b0, 10'd21, 64'd0);
    wait_drained(2000);
    flood(8'd20, 11'd9);
    wait_drained(2000);

    $display("cases: %0d killed reads, %0d skipped nodes, %0d resumed reads, %0d closed tails, %0d cycles without room",
             seen_kill, seen_skip, seen_resume, seen_close, seen_full);
    if (seen_kill == 0 || seen_skip == 0 || seen_resume == 0 || seen_close == 0 || seen_full == 0)
      fail("a walker case was not reached");
    if (errors == 0 && parity_seen == parity_expected)
      $display("PASS ebr_repl unit: %0d descriptors, %0d parity events", ex_get, parity_seen);
    else
      $display("FAIL ebr_repl unit: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL ebr_repl unit: time-out");
    $finish;
  end

endmodule
