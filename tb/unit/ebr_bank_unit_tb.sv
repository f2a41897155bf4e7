`timescale 1ns / 1ps

module ebr_bank_unit_tb;

  parameter DEPTH = 8;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg req_valid = 1'b0;
  reg [1:0] req_kind = 2'd0;
  reg [7:0] req_set = 8'd0;
  reg [1:0] req_way = 2'd0;
  reg [4:0] req_tag = 5'd0;
  reg [119:0] req_data = 120'd0;
  reg [15:0] req_inject = 16'd0;
  reg age_tick = 1'b0;

  wire [3:0] scan_out;
  wire req_credit;
  wire rsp_valid;
  wire rsp_table;
  wire [4:0] rsp_tag;
  wire rsp_hit;
  wire [1:0] rsp_status;
  wire [119:0] rsp_data;
  wire ready;
  wire idle;
  wire evt_learn_drop;
  wire evt_scrub_skip;
  wire evt_ecc_corr;
  wire evt_ecc_uncorr;

  ebr_bank #(
    .PENDING_DEPTH (DEPTH)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_kind       (req_kind),
    .req_set        (req_set),
    .req_way        (req_way),
    .req_tag        (req_tag),
    .req_data       (req_data),
    .req_inject     (req_inject),
    .req_credit     (req_credit),
    .rsp_valid      (rsp_valid),
    .rsp_table      (rsp_table),
    .rsp_tag        (rsp_tag),
    .rsp_hit        (rsp_hit),
    .rsp_status     (rsp_status),
    .rsp_data       (rsp_data),
    .age_tick       (age_tick),
    .ready          (ready),
    .idle           (idle),
    .evt_learn_drop (evt_learn_drop),
    .evt_scrub_skip (evt_scrub_skip),
    .evt_ecc_corr   (evt_ecc_corr),
    .evt_ecc_uncorr (evt_ecc_uncorr)
  );

  always #0.5 clk = ~clk;

  integer cycle = 0;
  integer errors = 0;
  integer credits = 8;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  task automatic fail(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      if (errors < 20)
        $display("ERROR cycle %0d: %0s", cycle, what);
    end
  endtask

  // reference fdb, updated in request order
  reg [119:0] model [0:1023];
  reg model_known [0:1023];
  integer expected_drops = 0;

  function automatic [67:0] make_key(input integer seed);
    make_key = {seed[7:0] ^ 8'h5a, seed[19:8], 16'h0a0b, seed[31:0] ^ 32'h13572468};
  endfunction

  function automatic [119:0] make_entry(input [67:0] key, input [10:0] session, input static_bit, input [3:0] age, input [34:0] spare);
    make_entry = {spare, age, static_bit, 1'b1, session, key};
  endfunction

  task automatic model_learn(input [7:0] set, input [67:0] key, input [10:0] session);
    integer w;
    integer hit;
    integer victim;
    reg [119:0] entry;
    begin
      hit = -1;
      victim = -1;
      for (w = 3; w >= 0; w = w - 1) begin
        entry = model[set*4+w];
        if (entry[79] && entry[67:0] == key)
          hit = w;
      end
      if (hit >= 0) begin
        entry = model[set*4+hit];
        if (!entry[80]) begin
          entry[78:68] = session;
          entry[84:81] = 4'd0;
          model[set*4+hit] = entry;
        end
      end else begin
        for (w = 3; w >= 0; w = w - 1) begin
          if (!model[set*4+w][79])
            victim = w;
        end
        if (victim < 0) begin
          for (w = 3; w >= 0; w = w - 1) begin
            entry = model[set*4+w];
            if (!entry[80] && (victim < 0 || entry[84:81] >= model[set*4+victim][84:81]))
              victim = w;
          end
        end
        if (victim < 0)
          expected_drops = expected_drops + 1;
        else
          model[set*4+victim] = make_entry(key, session, 1'b0, 4'd0, 35'd0);
      end
    end
  endtask

  task automatic model_age_all;
    integer index;
    reg [119:0] entry;
    begin
      for (index = 0; index < 1024; index = index + 1) begin
        entry = model[index];
        if (entry[79] && !entry[80]) begin
          if (entry[84:81] == 4'd15)
            entry[79] = 1'b0;
          else
            entry[84:81] = entry[84:81] + 4'd1;
          model[index] = entry;
        end
      end
    end
  endtask

  // expected responses in order
  reg expect_table [0:255];
  reg expect_hit [0:255];
  reg [10:0] expect_session [0:255];
  reg [4:0] expect_tag [0:255];
  integer expect_head = 0;
  integer expect_tail = 0;
  integer table_done = 0;
  reg [119:0] table_data;
  reg [1:0] table_status;
  integer sent_cycle [0:31];
  integer latency_last = 0;
  integer latency_max = 0;
  integer drops_seen = 0;
  integer skips_seen = 0;
  integer corrected_seen = 0;
  integer uncorrectable_seen = 0;
  integer misses_seen = 0;
  integer check_lookups = 1;
  integer sram_writes = 0;
  reg [4:0] next_tag = 5'd0;

  always @(negedge clk) begin
    if (rst_n && rsp_valid) begin
      if (expect_head == expect_tail) begin
        fail("response without a request");
      end else begin
        if (rsp_tag != expect_tag[expect_head % 256])
          fail("response tag out of order");
        if (rsp_table != expect_table[expect_head % 256])
          fail("response kind");
        latency_last = cycle - sent_cycle[rsp_tag];
        if (latency_last > latency_max)
          latency_max = latency_last;
        if (rsp_table) begin
          table_data = rsp_data;
          table_status = rsp_status;
          table_done = table_done + 1;
        end else begin
          if (!rsp_hit)
            misses_seen = misses_seen + 1;
          if (check_lookups) begin
            if (rsp_hit != expect_hit[expect_head % 256])
              fail("lookup hit");
            else if (rsp_hit && rsp_data[10:0] != expect_session[expect_head % 256])
              fail("lookup session");
            if (rsp_data[119:11] != 109'd0)
              fail("lookup data upper bits");
          end
        end
        expect_head = expect_head + 1;
      end
    end
    if (rst_n) begin
      if (evt_learn_drop)
        drops_seen = drops_seen + 1;
      if (evt_scrub_skip)
        skips_seen = skips_seen + 1;
      if (evt_ecc_corr)
        corrected_seen = corrected_seen + 1;
      if (evt_ecc_uncorr)
        uncorrectable_seen = uncorrectable_seen + 1;
      if (dut.mem_we != 4'd0)
        sram_writes = sram_writes + 1;
    end
  end

  always @(posedge clk) begin
    if (req_credit)
      credits = credits + 1;
  end

  // buffer bookkeeping must hold in every cycle
  integer free_entries;
  integer scan_index;
  integer other_index;
  always @(negedge clk) begin
    if (rst_n && dut.reset_n) begin
      free_entries = 0;
      for (scan_index = 0; scan_index < DEPTH; scan_index = scan_index + 1) begin
        if (!dut.u_pending.busy[scan_index])
          free_entries = free_entries + 1;
        for (other_index = scan_index + 1; other_index < DEPTH; other_index = other_index + 1) begin
          if (dut.u_pending.busy[scan_index] && dut.u_pending.busy[other_index] && dut.u_pending.entry_set[8*scan_index +: 8] == dut.u_pending.entry_set[8*other_index +: 8] && dut.u_pending.entry_way[2*scan_index +: 2] == dut.u_pending.entry_way[2*other_index +: 2])
            fail("two pending entries for one set and way");
        end
      end
      if (dut.free_count > DEPTH)
        fail("free count out of range");
      if (dut.free_count > free_entries)
        fail("more unreserved entries than free entries");
      if (credits > 8)
        fail("credit returned twice");
    end
  end

  // request drivers
  task automatic send(input [1:0] kind, input [7:0] set, input [1:0] way, input [119:0] data, input [15:0] inject);
    begin
      while (credits == 0) begin
        req_valid <= 1'b0;
        @(posedge clk);
      end
      req_valid <= 1'b1;
      req_kind <= kind;
      req_set <= set;
      req_way <= way;
      req_tag <= next_tag;
      req_data <= data;
      req_inject <= inject;
      credits = credits - 1;
      sent_cycle[next_tag] = cycle;
      if (kind != 2'd1) begin
        expect_tag[expect_tail % 256] = next_tag;
        expect_table[expect_tail % 256] = kind[1];
        expect_tail = expect_tail + 1;
      end
      next_tag = next_tag + 5'd1;
      @(posedge clk);
      req_valid <= 1'b0;
    end
  endtask

  task automatic learn(input [7:0] set, input [67:0] key, input [10:0] session);
    begin
      model_learn(set, key, session);
      send(2'd1, set, 2'd0, {41'd0, session, key}, 16'd0);
    end
  endtask

  task automatic lookup(input [7:0] set, input [67:0] key);
    integer w;
    reg hit;
    reg [10:0] session;
    begin
      hit = 1'b0;
      session = 11'd0;
      for (w = 3; w >= 0; w = w - 1) begin
        if (model[set*4+w][79] && model[set*4+w][67:0] == key) begin
          hit = 1'b1;
          session = model[set*4+w][78:68];
        end
      end
      expect_hit[expect_tail % 256] = hit;
      expect_session[expect_tail % 256] = session;
      send(2'd0, set, 2'd0, {52'd0, key}, 16'd0);
    end
  endtask

  task automatic idle_cycles(input integer count);
    integer n;
    begin
      for (n = 0; n < count; n = n + 1)
        @(posedge clk);
    end
  endtask

  task automatic wait_idle;
    integer quiet;
    integer limit;
    begin
      quiet = 0;
      limit = 0;
      while (quiet < 3 && limit < 20000) begin
        @(posedge clk);
        limit = limit + 1;
        if (idle && expect_head == expect_tail && credits == 8)
          quiet = quiet + 1;
        else
          quiet = 0;
      end
      if (limit >= 20000)
        fail("bank never became idle");
    end
  endtask

  task automatic table_write(input [7:0] set, input [1:0] way, input [119:0] entry, input [15:0] inject);
    integer done;
    begin
      done = table_done;
      model[set*4+way] = entry;
      send(2'd3, set, way, entry, inject);
      while (table_done == done)
        @(posedge clk);
    end
  endtask

  task automatic table_read(input [7:0] set, input [1:0] way);
    integer done;
    begin
      done = table_done;
      send(2'd2, set, way, 120'd0, 16'd0);
      while (table_done == done)
        @(posedge clk);
    end
  endtask

  task automatic check_set(input [7:0] set);
    integer w;
    begin
      for (w = 0; w < 4; w = w + 1) begin
        table_read(set, w[1:0]);
        if (table_status != 2'd0)
          fail("table read status");
        if (model[set*4+w][79] != table_data[79] || (model[set*4+w][79] && model[set*4+w] != table_data))
          fail("fdb entry differs from the model");
      end
    end
  endtask

  task automatic age_scan;
    begin
      age_tick <= 1'b1;
      @(posedge clk);
      age_tick <= 1'b0;
      wait_idle;
      model_age_all;
    end
  endtask

  // A table write with injected flips, then a learn of its key at the given
  // distance. At depth 4 the learn can be dropped by the write's reservation,
  // and the flips then stay in the stored word as written.
  task automatic learn_behind_injection(input [7:0] set, input [119:0] written, input [15:0] inject,
                                        input integer flips, input [10:0] session, input integer distance);
    integer done;
    integer drops;
    integer first;
    integer dropped;
    reg [1:0] wanted;
    begin
      wait_idle;
      drops = drops_seen;
      done = table_done;
      first = cycle;
      model[set*4] = written;
      send(2'd3, set, 2'd0, written, inject);
      idle_cycles(distance - 1);
      model_learn(set, written[67:0], session);
      send(2'd1, set, 2'd0, {41'd0, session, written[67:0]}, 16'd0);
      if (DEPTH > 4)
        lookup(set, written[67:0]);
      while (table_done == done)
        @(posedge clk);

      // read once the learn is decided
      while (cycle < first + 14)
        @(posedge clk);
      dropped = drops_seen != drops;
      if (dropped) begin
        if (DEPTH > 4)
          fail("learn behind an injected table write dropped");
        model[set*4] = flips > 1 ? 120'd0 : written;
      end
      wanted = dropped ? flips[1:0] : 2'd0;
      table_read(set, 2'd0);
      if (table_status != wanted || (wanted != 2'd2 && table_data != model[set*4])) begin
        $display("set %0d, learn %0d cycles behind the table write: status %0d, age %0d, session %0d, expected status %0d, age %0d, session %0d",
                 set, distance, table_status, table_data[84:81], table_data[78:68], wanted, model[set*4][84:81],
                 model[set*4][78:68]);
        fail("entry written again behind an injected table write");
      end

      // drained word, and lookups of the key
      wait_idle;
      table_read(set, 2'd0);
      wanted = dropped && flips > 1 ? 2'd2 : 2'd0;
      if (table_status != wanted || (wanted != 2'd2 && table_data != model[set*4])) begin
        $display("set %0d after the drain: status %0d, expected %0d", set, table_status, wanted);
        fail("drained entry behind an injected table write");
      end
      lookup(set, written[67:0]);
      wait_idle;
      if (!dropped || flips == 1)
        check_set(set);
    end
  endtask

  // tests
  integer index;
  integer distance;
  integer start;
  integer drops_before;
  integer writes_before;
  integer misses_before;
  integer count;
  reg [67:0] key_a;
  reg [67:0] key_b;
  reg [119:0] entry;
  reg [7:0] set;
  integer seed = 7;

  initial begin
    for (index = 0; index < 1024; index = index + 1)
      model[index] = 120'd0;

    // reset from an arbitrary state, then the sweep
    idle_cycles(3);
    rst_n <= 1'b1;
    idle_cycles(40);
    rst_n <= 1'b0;
    idle_cycles(8);
    rst_n <= 1'b1;
    start = cycle;
    while (!ready)
      @(posedge clk);
    $display("ready %0d cycles after reset release", cycle - start);
    if (^{req_credit, rsp_valid, rsp_table, rsp_tag, rsp_hit, rsp_status, idle, evt_learn_drop, evt_scrub_skip, evt_ecc_corr, evt_ecc_uncorr, scan_out} === 1'bx)
      fail("control output unknown after reset");
    if (cycle - start > 262)
      fail("sweep too long");
    if (idle)
      fail("idle during sweep");
    wait_idle;
    table_read(8'd0, 2'd0);
    if (table_data != 120'd0 || table_status != 2'd0)
      fail("sweep left set 0 dirty");
    table_read(8'd255, 2'd3);
    if (table_data != 120'd0 || table_status != 2'd0)
      fail("sweep left set 255 dirty");

    // lookup latency of an idle bank
    key_a = make_key(1);
    lookup(8'd3, key_a);
    wait_idle;
    $display("lookup latency %0d cycles", latency_last);
    if (latency_last != 6)
      fail("lookup latency is not 6");

    // learn then lookup at distances 1 to 8, idle bank
    for (distance = 1; distance <= 8; distance = distance + 1) begin
      set = 8'd10 + distance;
      key_a = make_key(100 + distance);
      learn(set, key_a, 11'd100 + distance);
      idle_cycles(distance - 1);
      lookup(set, key_a);
      wait_idle;
    end

    // the same, loaded with lookups and learns of other sets in between
    for (distance = 1; distance <= 8; distance = distance + 1) begin
      set = 8'd30 + distance;
      key_a = make_key(200 + distance);
      learn(set, key_a, 11'd200 + distance);
      for (count = 1; count < distance; count = count + 1) begin
        if (count % 2)
          lookup(8'd60 + count, make_key(300 + count));
        else
          learn(8'd70 + distance * 8 + count, make_key(400 + distance * 8 + count), 11'd5);
      end
      lookup(set, key_a);
      lookup(set, key_a);
    end
    wait_idle;

    // a second key to the same set inside the window
    for (distance = 1; distance <= 6; distance = distance + 1) begin
      set = 8'd140 + distance;
      key_a = make_key(500 + distance);
      key_b = make_key(600 + distance);
      learn(set, key_a, 11'd1);
      idle_cycles(distance - 1);
      learn(set, key_b, 11'd2);
      lookup(set, key_a);
      lookup(set, key_b);
    end
    wait_idle;
    for (distance = 1; distance <= 6; distance = distance + 1)
      check_set(8'd140 + distance);

    // back-to-back operations on one set
    set = 8'd160;
    key_a = make_key(700);
    learn(set, key_a, 11'd7);
    learn(set, key_a, 11'd7);
    learn(set, key_a, 11'd7);
    lookup(set, key_a);
    learn(set, make_key(701), 11'd8);
    lookup(set, make_key(701));
    learn(set, make_key(702), 11'd9);
    learn(set, make_key(703), 11'd10);
    learn(set, make_key(704), 11'd11);
    lookup(set, make_key(704));
    lookup(set, make_key(700));
    wait_idle;
    check_set(set);

    // station move and refresh
    set = 8'd170;
    key_a = make_key(800);
    learn(set, key_a, 11'd20);
    wait_idle;
    age_scan;
    age_scan;
    check_set(set);
    writes_before = sram_writes;
    learn(set, key_a, 11'd20);
    wait_idle;
    if (sram_writes != writes_before + 1)
      fail("refresh did not write once");
    check_set(set);
    writes_before = sram_writes;
    learn(set, key_a, 11'd20);
    wait_idle;
    if (sram_writes != writes_before)
      fail("refresh of age 0 wrote");
    learn(set, key_a, 11'd21);
    lookup(set, key_a);
    wait_idle;
    check_set(set);

    // static entries are never moved, aged or replaced
    set = 8'd180;
    key_a = make_key(900);
    table_write(set, 2'd1, make_entry(key_a, 11'd30, 1'b1, 4'd2, 35'h5_0000_0001), 16'd0);
    learn(set, key_a, 11'd31);
    lookup(set, key_a);
    wait_idle;
    age_scan;
    check_set(set);

    // four static ways drop a learn
    set = 8'd190;
    for (index = 0; index < 4; index = index + 1)
      table_write(set, index[1:0], make_entry(make_key(1000 + index), 11'd40 + index, 1'b1, 4'd0, 35'd0), 16'd0);
    drops_before = drops_seen;
    learn(set, make_key(1010), 11'd50);
    lookup(set, make_key(1010));
    lookup(set, make_key(1002));
    wait_idle;
    if (drops_seen != drops_before + 1)
      fail("learn into four static ways was not dropped once");
    check_set(set);

    // table write and read of every field
    set = 8'd200;
    entry = {35'h7_1234_5678, 4'd9, 1'b0, 1'b1, 11'd1234, make_key(1100)};
    table_write(set, 2'd2, entry, 16'd0);
    table_read(set, 2'd2);
    if (table_data != entry || table_status != 2'd0)
      fail("table read after write");
    wait_idle;
    check_set(set);

    // single-bit errors in data and check bits are corrected and scrubbed
    for (index = 0; index < 3; index = index + 1) begin
      set = 8'd210 + index;
      entry = make_entry(make_key(1200 + index), 11'd60 + index, 1'b0, 4'd1, 35'd0);
      table_write(set, index[1:0], entry, {8'd0, 1'b1, index == 0 ? 7'd5 : (index == 1 ? 7'd100 : 7'd125)});
      wait_idle;
      count = corrected_seen;
      table_read(set, index[1:0]);
      if (table_status != 2'd1 || table_data != entry)
        fail("single error not corrected");
      wait_idle;
      if (corrected_seen != count + 1)
        fail("corrected error not counted");
      table_read(set, index[1:0]);
      if (table_status != 2'd0 || table_data != entry)
        fail("single error not scrubbed");
      lookup(set, entry[67:0]);
      wait_idle;
    end

    // a corrected error seen by a lookup is scrubbed too
    set = 8'd215;
    entry = make_entry(make_key(1250), 11'd70, 1'b0, 4'd0, 35'd0);
    table_write(set, 2'd3, entry, {8'd0, 1'b1, 7'd40});
    wait_idle;
    count = corrected_seen;
    lookup(set, entry[67:0]);
    wait_idle;
    table_read(set, 2'd3);
    if (table_status != 2'd0 || corrected_seen != count + 1)
      fail("lookup did not scrub");

    // a learn that inserts next to a corrected way, and one that refreshes it
    set = 8'd216;
    entry = make_entry(make_key(1260), 11'd71, 1'b0, 4'd3, 35'd0);
    table_write(set, 2'd1, entry, {8'd0, 1'b1, 7'd90});
    table_write(set, 2'd2, make_entry(make_key(1261), 11'd72, 1'b0, 4'd5, 35'd0), {8'd0, 1'b1, 7'd12});
    wait_idle;
    count = corrected_seen;
    learn(set, make_key(1262), 11'd73);
    learn(set, make_key(1263), 11'd74);
    wait_idle;
    learn(set, make_key(1262), 11'd75);
    wait_idle;
    if (corrected_seen != count + 1)
      fail("corrected ways not seen once by the learns");
    check_set(set);
    set = 8'd217;
    entry = make_entry(make_key(1270), 11'd76, 1'b0, 4'd3, 35'd0);
    table_write(set, 2'd0, entry, {8'd0, 1'b1, 7'd30});
    wait_idle;
    learn(set, entry[67:0], 11'd76);
    lookup(set, entry[67:0]);
    wait_idle;
    check_set(set);

    // a double error reads as an invalid way and is counted
    set = 8'd220;
    entry = make_entry(make_key(1300), 11'd80, 1'b0, 4'd0, 35'd0);
    table_write(set, 2'd0, entry, {1'b1, 7'd3, 1'b1, 7'd77});
    wait_idle;
    count = uncorrectable_seen;
    table_read(set, 2'd0);
    if (table_status != 2'd2)
      fail("double error not reported");
    model[set*4] = 120'd0;
    lookup(set, entry[67:0]);
    wait_idle;
    if (uncorrectable_seen != count + 2)
      fail("uncorrectable reads not counted");
    learn(set, make_key(1301), 11'd81);
    wait_idle;
    check_set(set);

    // a later write of an injected entry is encoded afresh: a refresh with
    // one flip, a station move with two, at distances 1 to 4
    drops_before = drops_seen;
    for (distance = 1; distance <= 4; distance = distance + 1) begin
      entry = make_entry({8'd91, 12'd792, 48'h906e541da5a6 + distance}, 11'd479, 1'b0, 4'd9, 35'd0);
      learn_behind_injection(8'd230 - distance, entry, {8'd0, 1'b1, 7'd17}, 1, 11'd479, distance);
      entry = make_entry({8'd91, 12'd792, 48'h906e541da5b6 + distance}, 11'd479, 1'b0, 4'd9, 35'd0);
      learn_behind_injection(8'd240 + distance, entry, {1'b1, 7'd101, 1'b1, 7'd17}, 2, 11'd480 + distance, distance);
    end
    $display("learns behind injected table writes: %0d dropped", drops_seen - drops_before);

    // aging: sixteen scans invalidate an entry that is never refreshed
    set = 8'd230;
    key_a = make_key(1400);
    learn(set, key_a, 11'd90);
    wait_idle;
    for (index = 0; index < 16; index = index + 1)
      age_scan;
    check_set(set);
    check_set(8'd170);
    lookup(set, key_a);
    wait_idle;

    // an aging scan with learns pending, then a burst of new addresses
    check_lookups = 0;
    drops_before = drops_seen;
    misses_before = misses_seen;
    age_tick <= 1'b1;
    learn(8'd1, make_key(1500), 11'd100);
    age_tick <= 1'b0;
    for (index = 0; index < 120; index = index + 1) begin
      learn(index[7:0] ^ 8'h55, make_key(1600 + index), 11'd101);
      if (index >= 60)
        idle_cycles(index % 3);
    end
    for (index = 0; index < 120; index = index + 1)
      lookup(index[7:0] ^ 8'h55, make_key(1600 + index));
    lookup(8'd1, make_key(1500));
    wait_idle;
    $display("burst of 120 new addresses during an aging scan: %0d learns dropped, %0d lookups missed", drops_seen - drops_before, misses_seen - misses_before);
    if (misses_seen - misses_before != drops_seen - drops_before)
      fail("lookup misses do not match dropped learns");

    // learns arriving in the cycles after an aging step took its four entries
    drops_before = drops_seen;
    misses_before = misses_seen;
    age_tick <= 1'b1;
    @(posedge clk);
    age_tick <= 1'b0;
    idle_cycles(4);
    for (index = 0; index < 40; index = index + 1) begin
      learn(8'd128 + index[7:0], make_key(1800 + index), 11'd102);
      idle_cycles(4 + index % 5);
    end
    for (index = 0; index < 40; index = index + 1)
      lookup(8'd128 + index[7:0], make_key(1800 + index));
    wait_idle;
    $display("40 learns spaced out during an aging scan: %0d learns dropped, %0d lookups missed", drops_seen - drops_before, misses_seen - misses_before);
    if (misses_seen - misses_before != drops_seen - drops_before)
      fail("lookup misses do not match dropped learns");
    check_lookups = 1;

    // burst into one set region at full rate, checked against the model
    for (index = 0; index < 1024; index = index + 1)
      model[index] = 120'd0;
    rst_n <= 1'b0;
    idle_cycles(8);
    rst_n <= 1'b1;
    credits = 8;
    expect_head = expect_tail;
    while (!ready)
      @(posedge clk);
    drops_before = drops_seen;
    expected_drops = 0;
    // with four entries a learn can find none free, and the model cannot tell which
    if (DEPTH < 8)
      check_lookups = 0;
    for (index = 0; index < 2000; index = index + 1) begin
      seed = seed * 1103515245 + 12345;
      set = {6'd0, seed[17:16]};
      key_a = make_key(2000 + seed[27:22]);
      if (seed[30])
        learn(set, key_a, {5'd0, seed[21:16]});
      else
        lookup(set, key_a);
    end
    wait_idle;
    $display("random traffic on four sets: %0d drops", drops_seen - drops_before);
    if (DEPTH >= 8) begin
      if (drops_seen - drops_before != expected_drops)
        fail("unexpected learn drops under random traffic");
      for (index = 0; index < 4; index = index + 1)
        check_set(index[7:0]);
    end

    if (errors == 0)
      $display("PASS ebr_bank unit, depth %0d, max latency %0d, %0d cycles", DEPTH, latency_max, cycle);
    else
      $display("FAIL ebr_bank unit, depth %0d, %0d errors", DEPTH, errors);
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL ebr_bank unit: time-out");
    $finish;
  end

endmodule
