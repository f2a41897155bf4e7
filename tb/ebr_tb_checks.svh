  // verdict
  int errors = 0;
  bit finishing = 1'b0;
  bit monitors_on = 1'b0;
  string test_name = "";

  function automatic void finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(input string text);
    if (finishing)
      return;
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= 25)
      finish_run();
  endfunction

  // cycle counts
  longint cycle = 0;
  longint reg_cycle = 0;
  int core_reset_edges = 0;
  int reg_reset_edges = 0;
  longint core_release_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    reg_reset_edges <= reg_rst_n ? 0 : reg_reset_edges + 1;
  end

  always @(posedge rst_n)
    core_release_cycle = cycle;

  // scoreboard
  int unsigned header_offset [int unsigned];
  int unsigned header_count [int unsigned];
  int unsigned header_position [int unsigned];
  int unsigned header_session [int unsigned];
  int unsigned header_flags [int unsigned];
  int unsigned header_alternative [int unsigned];
  int alternatives_taken = 0;
  longint header_accepted [int unsigned];
  bit header_alone [int unsigned];
  bit header_stale [int unsigned];
  bit header_done [int unsigned];
  int unsigned session_queue [2048][$];
  int outstanding = 0;
  int accepted_total = 0;
  int delivered_total = 0;
  bit ingress_must_idle = 1'b0;
  bit ingress_closed = 1'b0;

  // figures
  longint header_window_first = -1;
  longint header_window_last = -1;
  int header_window_count = 0;
  int latency_max = 0;
  int latency_count = 0;
  longint replica_window_first [2] = '{-1, -1};
  longint replica_window_last [2] = '{-1, -1};
  int replica_window_first_index [2];
  int replica_window_last_index [2];

  function automatic string describe(input logic [63:0] value);
    string text = $sformatf("handle %08h session %0d vlan %0d kind %0d last %0d", value[31:0], value[42:32],
                            value[54:43], value[56:55], value[57]);
    if (value[63:58] != 0)
      text = {text, " with reserved bits set"};
    return text;
  endfunction

  // Bank requests as seen by the latency rule, predicted from the case and
  // counted from the ingress handshake. A bench that may reach inside dut
  // observes them at the bank ports instead (EBR_LATENCY_CHECKS).
  longint bank_last_request [4] = '{-100, -100, -100, -100};
  longint bank_free [4] = '{0, 0, 0, 0};
  longint bank_last_issue [4] = '{-100, -100, -100, -100};
  int bank_last_set [4] = '{-1, -1, -1, -1};
  longint egress_low_last = 0;

  // rough model of a bank queue with one read a cycle and one cycle of hold
  // directly behind an operation on the same set
  function automatic longint bank_wait(input int bank, input int set, input longint at);
    longint issue = at > bank_free[bank] ? at : bank_free[bank];
    if (bank_last_issue[bank] == issue - 1 && bank_last_set[bank] == set)
      issue++;
    bank_free[bank] = issue + 1;
    bank_last_issue[bank] = issue;
    bank_last_set[bank] = set;
    return issue - at;
  endfunction

  // the latency rule applies with no other request to the bank in the four
  // cycles before the lookup and no older header of the session outstanding.
  // A backlog in any bank is left out too, because the classifier waits for
  // that bank's credits with the header in front of it.
  function automatic bit latency_applies(input int unsigned session, input logic [15:0] places,
                                         input logic [15:0] sets);
    bit applies = places[0] && session_queue[session].size() == 0;
    longint lookup_time = cycle + 4;
    for (int bank = 0; bank < 4; bank++)
      if (bank_free[bank] > lookup_time + 2)
        applies = 1'b0;
    if (places[0]) begin
      if (bank_last_request[places[2:1]] >= lookup_time - 4)
        applies = 1'b0;
      if (bank_wait(places[2:1], sets[7:0], lookup_time) != 0)
        applies = 1'b0;
      bank_last_request[places[2:1]] = lookup_time;
    end
    if (places[3]) begin
      void'(bank_wait(places[5:4], sets[15:8], lookup_time + 1));
      bank_last_request[places[5:4]] = lookup_time + 1;
    end
    return applies;
  endfunction

  function automatic void accept_header(input logic [191:0] data, input int unsigned offset,
                                        input int unsigned count, input int unsigned flags,
                                        input logic [15:0] places, input int unsigned alternative);
    int unsigned handle = data[172:141];
    int unsigned session = data[10:0];
    if (latency_applies(session, places, 16'(count >> 16)))
      flags |= FLAG_LATENCY;
    count &= 32'hffff;
    if (ingress_must_idle)
      fail($sformatf("header %08h accepted while CTRL.enable is 0 after a register reset", handle));
    if (header_offset.exists(handle) || header_done.exists(handle) || header_stale.exists(handle))
      fail($sformatf("bench error: handle %08h used twice", handle));
    header_offset[handle] = offset;
    header_count[handle] = count;
    header_position[handle] = 0;
    header_session[handle] = session;
    header_flags[handle] = flags;
    header_alternative[handle] = alternative;
    header_accepted[handle] = cycle;
    header_alone[handle] = session_queue[session].size() == 0;
    session_queue[session].push_back(handle);
    outstanding++;
    accepted_total++;
    if ((flags & FLAG_HEADER_WINDOW) != 0) begin
      if (header_window_first < 0)
        header_window_first = cycle;
      header_window_last = cycle;
      header_window_count++;
    end
  endfunction

  function automatic void retire(input int unsigned handle);
    int unsigned session = header_session[handle];
    int found [$] = session_queue[session].find_first_index(item) with (item == handle);
    if (found.size() > 0)
      session_queue[session].delete(found[0]);
    header_offset.delete(handle);
    header_count.delete(handle);
    header_position.delete(handle);
    header_session.delete(handle);
    header_flags.delete(handle);
    header_alternative.delete(handle);
    header_accepted.delete(handle);
    header_alone.delete(handle);
    header_done[handle] = 1'b1;
    outstanding--;
  endfunction

  function automatic void window_mark(input int index, input longint taken);
    if (replica_window_first[index] < 0) begin
      replica_window_first[index] = taken;
      replica_window_first_index[index] = delivered_total;
    end
    replica_window_last[index] = taken;
    replica_window_last_index[index] = delivered_total;
  endfunction

  function automatic void take_descriptor(input logic [63:0] data, input longint seen);
    int unsigned handle = data[31:0];
    int unsigned session;
    int unsigned position;
    logic [63:0] wanted;
    delivered_total++;
    if (!header_offset.exists(handle)) begin
      if (header_stale.exists(handle))
        fail($sformatf("stale descriptor after a core reset: %s", describe(data)));
      else if (header_done.exists(handle))
        fail($sformatf("descriptor after the last one of its header: %s", describe(data)));
      else
        fail($sformatf("descriptor of no accepted header: %s", describe(data)));
      return;
    end
    session = header_session[handle];
    position = header_position[handle];
    if (session_queue[session][0] != handle)
      fail($sformatf("order: %s leaves before older header %08h of session %0d", describe(data),
                     session_queue[session][0], session));
    wanted = expected[header_offset[handle] + position];
    if (position == 0 && header_alternative[handle] != 0 && data !== wanted
        && data === expected[header_offset[handle] + header_count[handle]]) begin
      header_offset[handle] += header_count[handle];
      header_count[handle] = header_alternative[handle];
      wanted = data;
      alternatives_taken++;
    end
    if (data !== wanted)
      fail($sformatf("descriptor %0d of header %08h: got %s, expected %s", position, handle, describe(data),
                     describe(wanted)));
`ifdef EBR_LATENCY_CHECKS
    if (data[56:55] == 2'd0)
      judge_latency(handle, data, seen);
`else
    if (data[56:55] == 2'd0 && (header_flags[handle] & FLAG_LATENCY) != 0
        && egress_low_last < header_accepted[handle] + 10) begin
      int latency = int'(seen - header_accepted[handle]) + 1;
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("unicast latency %0d cycles over %0d: %s", latency, LATENCY_LIMIT, describe(data)));
    end
`endif
    if ((header_flags[handle] & FLAG_REPLICA_WINDOW) != 0)
      window_mark(0, cycle);
    if ((header_flags[handle] & FLAG_PAIR_WINDOW) != 0)
      window_mark(1, cycle);
    header_position[handle] = position + 1;
    if (data[57] || position + 1 >= header_count[handle]) begin
      if (position + 1 != header_count[handle])
        fail($sformatf("header %08h ended after %0d of %0d descriptors", handle, position + 1,
                       header_count[handle]));
      retire(handle);
    end
  endfunction

  // the interval over a window counts every descriptor taken between its first and last one
  function automatic int replica_interval(input int index);
    int count = replica_window_last_index[index] - replica_window_first_index[index];
    if (replica_window_first[index] < 0 || count < 1)
      return -1;
    return int'((replica_window_last[index] - replica_window_first[index]) * 1000 / count);
  endfunction

  function automatic void abandon_all();
    foreach (header_offset[handle])
      header_stale[handle] = 1'b1;
    header_offset.delete();
    header_count.delete();
    header_position.delete();
    header_session.delete();
    header_flags.delete();
    header_alternative.delete();
    header_accepted.delete();
    header_alone.delete();
    for (int session = 0; session < 2048; session++)
      session_queue[session].delete();
    outstanding = 0;
  endfunction

  // ingress driver
  logic [191:0] ingress_data [$];
  int unsigned ingress_gap [$];
  int unsigned ingress_offset [$];
  int unsigned ingress_count [$];
  int unsigned ingress_flags [$];
  logic [15:0] ingress_places [$];
  int unsigned ingress_alternative [$];
  int ingress_wait = 0;
  bit ingress_flush = 1'b0;
  bit ingress_random_gaps = 1'b0;
  logic ingress_valid_q = 1'b0;
  logic ingress_ready_q = 1'b0;

  function automatic void push_header(input logic [191:0] data, input int unsigned gap, input int unsigned offset,
                                      input int unsigned count, input int unsigned flags, input logic [15:0] places,
                                      input int unsigned alternative);
    if (ingress_data.size() == 0)
      ingress_wait = gap;
    ingress_data.push_back(data);
    ingress_gap.push_back(gap);
    ingress_offset.push_back(offset);
    ingress_count.push_back(count);
    ingress_flags.push_back(flags);
    ingress_places.push_back(places);
    ingress_alternative.push_back(alternative);
  endfunction

  always @(negedge clk) begin
    if (ingress_valid_q && ingress_ready_q) begin
      accept_header(ingress_data[0], ingress_offset[0], ingress_count[0], ingress_flags[0], ingress_places[0],
                    ingress_alternative[0]);
      void'(ingress_data.pop_front());
      void'(ingress_gap.pop_front());
      void'(ingress_offset.pop_front());
      void'(ingress_count.pop_front());
      void'(ingress_flags.pop_front());
      void'(ingress_places.pop_front());
      void'(ingress_alternative.pop_front());
      if (ingress_gap.size() > 0)
        ingress_wait = ingress_gap[0];
    end
    if (ingress_flush) begin
      ingress_data.delete();
      ingress_gap.delete();
      ingress_offset.delete();
      ingress_count.delete();
      ingress_flags.delete();
      ingress_places.delete();
      ingress_alternative.delete();
      ingress_flush = 1'b0;
    end
    if (ingress_data.size() > 0 && ingress_wait == 0) begin
      ing_valid = 1'b1;
      ing_data = ingress_data[0];
    end else begin
      ing_valid = 1'b0;
      ing_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (ingress_data.size() > 0)
        ingress_wait--;
    end
    ingress_valid_q = ing_valid;
    ingress_ready_q = ing_ready;
  end

  // egress monitor
  int egress_mode = 0;
  bit egress_phase = 1'b1;
  logic egress_valid_q = 1'b0;
  logic egress_ready_q = 1'b0;
  logic [63:0] egress_data_q = '0;
  longint egress_seen = 0;

  function automatic logic egress_ready_next();
    case (egress_mode)
      0: return 1'b1;
      2: return 1'b0;
      default: begin
        if ($urandom_range(0, 15) == 0)
          egress_phase = !egress_phase;
        return $urandom_range(0, 99) < (egress_phase ? 85 : 20);
      end
    endcase
  endfunction

  always @(negedge clk) begin
    if (egress_valid_q && egress_ready_q && monitors_on)
      take_descriptor(egress_data_q, egress_seen);
    if (egress_valid_q && !egress_ready_q && core_reset_edges == 0 && rst_n) begin
      if (!egr_valid || egr_data !== egress_data_q)
        fail($sformatf("egress descriptor withdrawn or changed before it was taken: %s", describe(egress_data_q)));
    end
    egr_ready = egress_ready_next();
    if (!egr_ready)
      egress_low_last = cycle;
    if (egr_valid && (!egress_valid_q || egress_ready_q))
      egress_seen = cycle;
    egress_valid_q = egr_valid;
    egress_ready_q = egr_ready;
    egress_data_q = egr_data;
  end

  // ports held in reset: the synchronizer and the ready flop take three edges
  always @(negedge clk) begin
    if (core_reset_edges >= 3 && ing_ready)
      fail("ing_ready high in core reset");
    if (core_reset_edges >= 4 && egr_valid)
      fail("egr_valid high in core reset");
    if (ingress_closed && ing_ready)
      fail("ing_ready high while CTRL.enable is 0");
    if (rst_n && cycle - core_release_cycle <= SWEEP_CYCLES && ing_ready)
      fail($sformatf("ing_ready high %0d cycles after the core reset, before the FDB sweep can end",
                     cycle - core_release_cycle));
  end

  // reg_clk is clk divided by two, high for half a clk period. The first
  // cycle of a core reset may stretch one period to three clk periods.
  realtime reg_clk_rise = -1.0;
  longint reg_clk_stretch_cycle = -100;

  always @(negedge rst_n)
    reg_clk_stretch_cycle = cycle;

  always @(posedge reg_clk) begin
    realtime length;
    realtime longest;
    length = $realtime - reg_clk_rise;
    longest = (cycle - reg_clk_stretch_cycle <= 6 ? 3.0 : 2.0) * period_ns;
    if (monitors_on && reg_clk_rise >= 0.0 && (length < 2.0 * period_ns - 0.01 || length > longest + 0.01))
      fail($sformatf("reg_clk period %0.2f ns, not twice the clk period", length));
    reg_clk_rise = $realtime;
  end

  always @(negedge reg_clk)
    if (monitors_on && reg_clk_rise >= 0.0 && ($realtime - reg_clk_rise > 0.5 * period_ns + 0.01
                                                || $realtime - reg_clk_rise < 0.5 * period_ns - 0.01))
      fail($sformatf("reg_clk high for %0.2f ns, not half a clk period", $realtime - reg_clk_rise));

  bit axi_settling = 1'b0;
  bit axi_write_active = 1'b0;
  bit axi_read_active = 1'b0;

  always @(negedge reg_clk) begin
    if (reg_reset_edges >= 3 && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("AXI ready high in register reset");
    if (reg_reset_edges >= 4 && (s_axil_bvalid || s_axil_rvalid))
      fail("AXI response valid in register reset");
    if (reg_reset_edges == 0 && !axi_settling && reg_rst_n && monitors_on) begin
      if (s_axil_bvalid && !axi_write_active)
        fail($sformatf("write response (%0d) with no write outstanding", s_axil_bresp));
      if (s_axil_rvalid && !axi_read_active)
        fail($sformatf("read response (%08h) with no read outstanding", s_axil_rdata));
    end
  end

  // AXI responses against the requests handshaken at the ports. Every
  // clk_reg edge is judged from values taken 25 ps before it, where no
  // driver or reset edge of the bench falls. A register reset drops every
  // request handshaken before it, so nothing is owed once the pin is low.
  int port_writes = 0;
  int port_reads = 0;
  logic [15:0] port_addresses [$];
  int port_data = 0;
  realtime command_edge_time = -1.0;
  longint command_edge_cycle = 0;

  initial forever begin
    logic [15:0] awaddr;
    logic aw;
    logic w;
    logic ar;
    logic b;
    logic [1:0] bresp;
    logic b_taken;
    logic r;
    logic r_taken;
    logic register_reset;
    @(negedge clk);
    #(period_ns * 0.475);
    aw = s_axil_awvalid && s_axil_awready;
    awaddr = s_axil_awaddr;
    w = s_axil_wvalid && s_axil_wready;
    ar = s_axil_arvalid && s_axil_arready;
    b = s_axil_bvalid;
    bresp = s_axil_bresp;
    b_taken = s_axil_bvalid && s_axil_bready;
    r = s_axil_rvalid;
    r_taken = s_axil_rvalid && s_axil_rready;
    register_reset = !reg_rst_n;
    @(posedge clk);
    #(period_ns * 0.025);
    if (reg_clk !== 1'b1)
      continue;

    if (!register_reset && monitors_on) begin
      if (b && port_writes == 0)
        fail($sformatf("s_axil_bvalid (resp %0d) with no write outstanding at the ports", bresp));
      if (r && port_reads == 0)
        fail("s_axil_rvalid with no read outstanding at the ports");
      if (b_taken && port_writes > 0)
        port_writes--;
      if (r_taken && port_reads > 0)
        port_reads--;
    end

    if (aw)
      port_addresses.push_back(awaddr);
    if (w)
      port_data++;
    while (port_addresses.size() > 0 && port_data > 0) begin
      if (port_addresses.pop_front() == REG_TBL_CMD) begin
        command_edge_time = $realtime - period_ns * 0.025;
        command_edge_cycle = cycle;
      end
      port_data--;
      port_writes++;
    end
    if (ar)
      port_reads++;

    if (register_reset) begin
      port_writes = 0;
      port_reads = 0;
      port_addresses.delete();
      port_data = 0;
    end
  end

  task automatic wait_drain(input int limit);
    int waited = 0;
    while ((outstanding != 0 || ingress_data.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (outstanding != 0 || ingress_data.size() != 0) begin
      int shown = 0;
      fail($sformatf("hang: %0d headers outstanding and %0d not accepted after %0d cycles", outstanding,
                     ingress_data.size(), limit));
      foreach (header_offset[handle]) begin
        if (shown < 6)
          $display("  outstanding header %08h of session %0d, accepted in cycle %0d, %0d of %0d descriptors",
                   handle, header_session[handle], header_accepted[handle], header_position[handle],
                   header_count[handle]);
        shown++;
      end
      finish_run();
    end
  endtask
