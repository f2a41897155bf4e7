  // case files written by model/ebr_cases.py
  logic [511:0] commands [0:COMMAND_DEPTH-1];
  logic [63:0] expected [0:EXPECT_DEPTH-1];
  int ldrop_mark = 0;
  int found_total = 0;
  longint time_mark = 0;
  int corr_mark = 0;
  logic [31:0] counter_mark [9] = '{default: '0};
  int skip_mark = 0;

  function automatic void load_case();
    int index;
    for (index = 0; index < COMMAND_DEPTH; index++)
      commands[index] = '0;
    $readmemh({"tests/cases/", test_name, ".cmd.hex"}, commands);
    $readmemh({"tests/cases/", test_name, ".exp.hex"}, expected);
    if (commands[0][511:504] != OP_BEGIN || commands[0][479:448] != CASE_MAGIC) begin
      fail($sformatf("tests/cases/%s.cmd.hex is missing or not a case file", test_name));
      finish_run();
      return;
    end
    for (index = 1; index < COMMAND_DEPTH && commands[index][511:504] != OP_END; index++)
      if (commands[index][511:504] == 8'h00) begin
        fail($sformatf("tests/cases/%s.cmd.hex has no end", test_name));
        finish_run();
        return;
      end
  endfunction

  function automatic int find_label(input int label);
    for (int index = 0; index < COMMAND_DEPTH; index++)
      if (commands[index][511:504] == OP_LABEL && commands[index][495:480] == 16'(label))
        return index;
    return -1;
  endfunction

  task automatic check_response(input int response, input int wanted, input string what);
    if (response != wanted)
      fail($sformatf("%s answered %0d, expected %0d", what, response, wanted));
  endtask

  task automatic find_key(input logic [511:0] word);
    logic [67:0] key = word[67:0];
    logic [10:0] session = word[78:68];
    int mode = word[503:496];
    int copies = 0;
    logic [127:0] data;
    logic [1:0] status;
    int response;
    for (int way = 0; way < 4; way++) begin
      table_read(TABLE_FDB, {word[491:482], 2'(way)}, data, status, response);
      check_response(response, RESP_OKAY, "FDB table read");
      if (status != 2'd0)
        fail($sformatf("FDB table read of %03h status %0d", {word[491:482], 2'(way)}, status));
      if (data[79] && data[67:0] == key) begin
        copies++;
        if (mode == FIND_WAY && way != int'(word[481:480]))
          fail($sformatf("FDB key %017h is in way %0d, expected way %0d", key, way, word[481:480]));
        if (data[78:68] != session && mode != FIND_ABSENT)
          fail($sformatf("FDB key %017h in way %0d has session %0d, expected %0d", key, way, data[78:68], session));
        if (data[80] || data[119:85] != 0)
          fail($sformatf("learned FDB entry %017h has static or spare bits set: %030h", key, data[119:0]));
      end
    end
    if (copies > 1)
      fail($sformatf("FDB key %017h is held in %0d ways of one set", key, copies));
    if ((mode == FIND_PRESENT || mode == FIND_WAY) && copies != 1)
      fail($sformatf("FDB key %017h is missing", key));
    if (mode == FIND_ABSENT && copies != 0)
      fail($sformatf("FDB key %017h is still present", key));
    if (mode == FIND_COUNT || mode == FIND_WAY)
      found_total += copies;
  endtask

  // an access with flag 1 set is left running, and OP_AXI_SYNC waits for it
  int accesses_pending = 0;

  task automatic checked_write(input logic [511:0] word);
    logic [15:0] address = word[495:480];
    logic [31:0] value = word[479:448];
    int response;
    do
      axi_write(address, value, response);
    while (response == RESP_ABORTED);
    check_response(response, int'(word[415:400]), $sformatf("write of %08h to %04h", value, address));
    if (word[497])
      accesses_pending--;
  endtask

  task automatic checked_read(input logic [511:0] word);
    logic [15:0] address = word[495:480];
    logic [31:0] wanted = word[479:448];
    logic [31:0] mask = word[447:416];
    logic [31:0] value;
    int response;
    do
      axi_read(address, value, response);
    while (response == RESP_ABORTED);
    check_response(response, int'(word[415:400]), $sformatf("read of %04h", address));
    if (word[496])
      value -= counter_mark[(address - REG_COUNTERS) / 4];
    if ((value & mask) !== (wanted & mask))
      fail($sformatf("register %04h reads %08h, expected %08h under mask %08h%s", address, value, wanted, mask,
                     word[496] ? " since the mark" : ""));
    if (word[497])
      accesses_pending--;
  endtask

  task automatic execute(input logic [511:0] word);
    logic [7:0] op = word[511:504];
    logic [7:0] flags = word[503:496];
    logic [15:0] a16 = word[495:480];
    logic [31:0] b32 = word[479:448];
    logic [31:0] c32 = word[447:416];
    logic [15:0] d16 = word[415:400];
    logic [127:0] mask = word[383:256];
    logic [31:0] value;
    logic [127:0] data;
    logic [1:0] status;
    int response;
    case (op)
      OP_AXI_WRITE: begin
        if (flags[1]) begin
          accesses_pending++;
          fork
            checked_write(word);
          join_none
        end else begin
          checked_write(word);
        end
      end
      OP_AXI_READ: begin
        if (flags[1]) begin
          accesses_pending++;
          fork
            checked_read(word);
          join_none
        end else begin
          checked_read(word);
        end
      end
      OP_AXI_SYNC:
        while (accesses_pending != 0)
          @(negedge clk);
      OP_AXI_POLL: begin
        int tries = 0;
        do begin
          register_read(a16, value);
          tries++;
        end while ((value & c32) != (b32 & c32) && tries < int'(d16));
        if ((value & c32) != (b32 & c32))
          fail($sformatf("register %04h still reads %08h after %0d reads, waiting for %08h", a16, value, tries, b32));
      end
      OP_TBL_WRITE: begin
        if (d16 != 0)
          register_write(REG_ECC_INJECT, 32'(d16));
        for (int part = 0; part < 4; part++)
          if (c32[part])
            register_write(REG_TBL_DATA + 16'(4 * part), word[32 * part +: 32]);
        table_request(int'(a16), 1'b1, b32[11:0], response);
        check_response(response, flags[0] ? RESP_SLVERR : RESP_OKAY,
                       $sformatf("table %0d write at %03h", a16, b32[11:0]));
      end
      OP_TBL_READ: begin
        // words outside the mask are not read
        table_read(int'(a16), b32[11:0], data, status, response,
                   {|mask[127:96], |mask[95:64], |mask[63:32], |mask[31:0]});
        check_response(response, flags[0] ? RESP_SLVERR : RESP_OKAY,
                       $sformatf("table %0d read at %03h", a16, b32[11:0]));
        if (!flags[1] && status != d16[1:0])
          fail($sformatf("table %0d read at %03h: TBL_STATUS %0d, expected %0d", a16, b32[11:0], status, d16[1:0]));
        if ((data & mask) !== (word[127:0] & mask))
          fail($sformatf("table %0d read at %03h: %032h, expected %032h under mask %032h", a16, b32[11:0],
                         data, word[127:0], mask));
      end
      OP_TBL_POLL: begin
        int tries = 0;
        do begin
          if (tries > 0)
            repeat (c32) @(negedge clk);
          table_read(int'(a16), b32[11:0], data, status, response);
          check_response(response, RESP_OKAY, $sformatf("table %0d read at %03h", a16, b32[11:0]));
          tries++;
        end while ((data & mask) !== (word[127:0] & mask) && tries < int'(d16));
        if ((data & mask) !== (word[127:0] & mask))
          fail($sformatf("table %0d read at %03h still gives %032h after %0d reads, waiting for %032h under mask %032h",
                         a16, b32[11:0], data, tries, word[127:0], mask));
      end
      OP_FIND: find_key(word);
      OP_HEADER: push_header(word[191:0], a16, b32, c32, flags, d16, word[271:256]);
      OP_DRAIN: begin
        wait_drain(40000);
        repeat (a16) @(negedge clk);
      end
      OP_WAIT: repeat (a16) @(negedge clk);
      OP_TIME_MARK: time_mark = cycle;
      OP_EGRESS: egress_mode = int'(a16);
      OP_WAIT_ACCEPTED: begin
        int waited = 0;
        while (ingress_data.size() != 0 && waited < int'(b32)) begin
          @(negedge clk);
          waited++;
        end
        if (ingress_data.size() != 0)
          fail($sformatf("%0d headers still not accepted after %0d cycles", ingress_data.size(), b32));
      end
      OP_WAIT_UNTIL: begin
        if (cycle > time_mark + longint'(b32))
          fail($sformatf("bench error: cycle %0d after the mark is already past, the commands before it took too long",
                         b32));
        while (cycle < time_mark + longint'(b32))
          @(negedge clk);
      end
      OP_IRQ: begin
        repeat (6) @(negedge reg_clk);
        if (irq !== a16[0])
          fail($sformatf("irq is %b, expected %0d", irq, a16[0]));
      end
      OP_NO_ACCEPT: begin
        int accepted_before = accepted_total;
        ingress_closed = 1'b1;
        repeat (a16) @(negedge clk);
        ingress_closed = 1'b0;
        if (ingress_data.size() == 0)
          fail("bench error: no header waits at the ingress");
        if (accepted_total != accepted_before)
          fail("a header was accepted while CTRL.enable is 0");
      end
      OP_COUNT_MARK:
        for (int index = 0; index < 9; index++)
          register_read(REG_COUNTERS + 16'(4 * index), counter_mark[index]);
      OP_ECC_MARK: begin
        register_read(REG_CORR_COUNT, value);
        corr_mark = value;
        register_read(REG_SKIP_COUNT, value);
        skip_mark = value;
      end
      OP_ECC_CHECK: begin
        int corrected;
        int skipped;
        register_read(REG_CORR_COUNT, value);
        corrected = int'(value) - corr_mark;
        register_read(REG_SKIP_COUNT, value);
        skipped = int'(value) - skip_mark;
        $display("%0d single-bit errors: %0d reads corrected one, %0d scrubs skipped", b32, corrected, skipped);
        if (corrected - skipped != int'(b32))
          fail($sformatf("%0d single-bit errors were read %0d times with %0d scrubs skipped, so %0d were scrubbed",
                         b32, corrected, skipped, corrected - skipped));
        if (skipped < int'(c32))
          fail($sformatf("%0d scrubs skipped, at least %0d expected", skipped, c32));
      end
      OP_LDROP_MARK: begin
        register_read(REG_LDROP_COUNT, value);
        ldrop_mark = value;
        found_total = 0;
        alternatives_taken = 0;
      end
      OP_LDROP_CHECK: begin
        register_read(REG_LDROP_COUNT, value);
        if (flags[2]) begin
          $display("%0d learns dropped, %0d to %0d allowed", value - ldrop_mark, c32, b32);
          if (int'(value) - ldrop_mark < int'(c32) || int'(value) - ldrop_mark > int'(b32))
            fail($sformatf("%0d learns dropped where %0d to %0d meet the reservation of a table write",
                           int'(value) - ldrop_mark, c32, b32));
        end else if (flags[1]) begin
          $display("%0d lookups missed a learn dropped under aging, %0d learns dropped", alternatives_taken,
                   value - ldrop_mark);
          if (int'(value) - ldrop_mark < alternatives_taken)
            fail($sformatf("%0d lookups missed their learn, but only %0d learns were counted as dropped",
                           alternatives_taken, value - ldrop_mark));
        end else begin
        $display("burst of %0d new stations into one bank: %0d learned, %0d learns dropped", b32, found_total,
                 value - ldrop_mark);
        if (found_total + int'(value) - ldrop_mark != int'(b32))
          fail($sformatf("burst of %0d learns: %0d entries found but %0d drops counted", b32, found_total,
                         value - ldrop_mark));
        if (flags[0] && found_total != int'(b32))
          fail($sformatf("burst of %0d new stations with no aging or table write dropped %0d learns", b32,
                         int'(b32) - found_total));
        end
      end
      default: fail($sformatf("bench error: unknown case command %02h", op));
    endcase
  endtask

  // one process runs the segments that the threads of a test ask for, in order
  int segment_request [$];
  int segment_issued = 0;
  int segment_finished = 0;

  task automatic run_segment(input int label);
    int id = ++segment_issued;
    segment_request.push_back(label);
    while (segment_finished < id)
      @(negedge clk);
  endtask

  initial begin : interpreter
    int label;
    int index;
    forever begin
      while (segment_request.size() == 0)
        @(negedge clk);
      label = segment_request.pop_front();
      index = find_label(label);
      if (index < 0) begin
        fail($sformatf("case %s has no label %0d", test_name, label));
        finish_run();
      end
      index++;
      while (commands[index][511:504] != OP_LABEL && commands[index][511:504] != OP_END) begin
        execute(commands[index]);
        index++;
      end
      segment_finished++;
    end
  end
