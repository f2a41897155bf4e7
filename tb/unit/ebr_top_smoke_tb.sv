`timescale 1ns/1ps

module ebr_top_smoke_tb;

  localparam [15:0] ADDR_CTRL = 16'h0004;
  localparam [15:0] ADDR_STATUS = 16'h0008;
  localparam [15:0] ADDR_TBL_CMD = 16'h0020;
  localparam [15:0] ADDR_TBL_INDEX = 16'h0024;
  localparam [15:0] ADDR_TBL_STATUS = 16'h0028;
  localparam [15:0] ADDR_TBL_DATA0 = 16'h0030;
  localparam [15:0] ADDR_TBL_DATA1 = 16'h0034;
  localparam [15:0] ADDR_TBL_DATA2 = 16'h0038;
  localparam [15:0] ADDR_TBL_DATA3 = 16'h003C;
  localparam [15:0] ADDR_HDR_COUNT = 16'h0040;
  localparam [15:0] ADDR_UCAST_COUNT = 16'h0044;
  localparam [15:0] ADDR_FLOOD_COUNT = 16'h0048;
  localparam [15:0] ADDR_DROP_COUNT = 16'h004C;

  localparam [1:0] KIND_UNICAST = 2'd0;
  localparam [1:0] KIND_FLOOD = 2'd1;
  localparam [1:0] KIND_DROP = 2'd2;

  localparam [47:0] MAC_BROADCAST = 48'hffffffffffff;
  localparam [47:0] MAC_A = 48'h02000000000a;
  localparam [47:0] MAC_B = 48'h02000000000b;
  localparam [47:0] MAC_C = 48'h02000000000c;
  localparam [47:0] MAC_D = 48'h02000000000d;
  localparam [47:0] MAC_E = 48'h02000000000e;

  localparam MAX_HEADERS = 512;
  localparam MAX_DESCRIPTORS = 2048;

  integer errors = 0;
  integer latency_limit = 16;
  integer seed = 7;
  integer cycle = 0;

  // clock and resets
  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg reg_rst_n = 1'b1;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'd0;

  always #0.5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ports
  reg ing_valid = 1'b0;
  wire ing_ready;
  reg [191:0] ing_data = 192'd0;
  wire egr_valid;
  reg egr_ready = 1'b1;
  wire [63:0] egr_data;

  reg s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  reg [15:0] s_axil_awaddr = 16'd0;
  reg s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  reg [31:0] s_axil_wdata = 32'd0;
  reg [3:0] s_axil_wstrb = 4'd0;
  wire s_axil_bvalid;
  reg s_axil_bready = 1'b0;
  wire [1:0] s_axil_bresp;
  reg s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  reg [15:0] s_axil_araddr = 16'd0;
  wire s_axil_rvalid;
  reg s_axil_rready = 1'b0;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire irq;
  wire reg_clk;
  wire [15:0] scan_out;

  ebr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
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
    .reg_clk(reg_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // register access on the forwarded clock
  task automatic axi_write(input [15:0] address, input [31:0] value);
    reg address_done;
    reg data_done;
    begin
      @(posedge reg_clk);
      #0.1;
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = address;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = value;
      s_axil_wstrb = 4'hf;
      address_done = 1'b0;
      data_done = 1'b0;
      while (!address_done || !data_done) begin
        @(posedge reg_clk);
        if (s_axil_awvalid && s_axil_awready)
          address_done = 1'b1;
        if (s_axil_wvalid && s_axil_wready)
          data_done = 1'b1;
        #0.1;
        if (address_done)
          s_axil_awvalid = 1'b0;
        if (data_done)
          s_axil_wvalid = 1'b0;
      end
      s_axil_bready = 1'b1;
      @(posedge reg_clk);
      while (!s_axil_bvalid)
        @(posedge reg_clk);
      if (s_axil_bresp !== 2'b00) begin
        $display("ERROR write 0x%04h answered %b", address, s_axil_bresp);
        errors = errors + 1;
      end
      #0.1;
      s_axil_bready = 1'b0;
    end
  endtask

  task automatic axi_read(input [15:0] address, output [31:0] value);
    begin
      @(posedge reg_clk);
      #0.1;
      s_axil_arvalid = 1'b1;
      s_axil_araddr = address;
      @(posedge reg_clk);
      while (!s_axil_arready)
        @(posedge reg_clk);
      #0.1;
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b1;
      @(posedge reg_clk);
      while (!s_axil_rvalid)
        @(posedge reg_clk);
      value = s_axil_rdata;
      if (s_axil_rresp !== 2'b00) begin
        $display("ERROR read 0x%04h answered %b", address, s_axil_rresp);
        errors = errors + 1;
      end
      #0.1;
      s_axil_rready = 1'b0;
    end
  endtask

  task automatic table_write(input [2:0] command, input [11:0] index, input [127:0] data);
    begin
      axi_write(ADDR_TBL_INDEX, {20'd0, index});
      axi_write(ADDR_TBL_DATA0, data[31:0]);
      axi_write(ADDR_TBL_DATA1, data[63:32]);
      axi_write(ADDR_TBL_DATA2, data[95:64]);
      axi_write(ADDR_TBL_DATA3, data[127:96]);
      axi_write(ADDR_TBL_CMD, {29'd0, command});
    end
  endtask

  // reference hash
  function automatic [9:0] fdb_hash(input [67:0] key);
    reg [69:0] padded;
    reg [9:0] chunk;
    reg [9:0] result;
    integer c;
    begin
      padded = {2'b00, key};
      result = 10'd0;
      for (c = 0; c < 7; c = c + 1) begin
        chunk = padded[10*c +: 10];
        if (c != 0)
          chunk = (chunk << c) | (chunk >> (10 - c));
        result = result ^ chunk;
      end
      fdb_hash = result;
    end
  endfunction

  function automatic [31:0] context_word(input valid, input [7:0] ni, input [1:0] mode, input [11:0] default_vlan, input learn);
    context_word = {8'd0, learn, default_vlan, mode, ni, valid};
  endfunction

  // headers
  integer header_count = 0;
  reg [10:0] header_source [0:MAX_HEADERS-1];
  integer header_cycle [0:MAX_HEADERS-1];
  reg header_done [0:MAX_HEADERS-1];

  task automatic send_header(input [10:0] session, input [47:0] dmac, input [47:0] smac, input outer_present, input [11:0] outer_vid);
    begin
      @(posedge clk);
      #0.1;
      ing_valid = 1'b1;
      ing_data = {5'd0, 14'd64, header_count[31:0], 1'b0, 16'd0, outer_present, 4'd0, outer_vid, smac, dmac, session};
      @(posedge clk);
      while (!ing_ready)
        @(posedge clk);
      header_source[header_count] = session;
      header_cycle[header_count] = cycle;
      header_done[header_count] = 1'b0;
      header_count = header_count + 1;
      #0.1;
      ing_valid = 1'b0;
    end
  endtask

  // ing_valid held high, a new header after every handshake
  task automatic send_stream(input integer count);
    integer k;
    reg [47:0] source_mac;
    begin
      @(posedge clk);
      #0.1;
      for (k = 0; k < count; k = k + 1) begin
        source_mac = {16'h0200, $random(seed)};
        ing_valid = 1'b1;
        ing_data = {5'd0, 14'd64, header_count[31:0], 1'b0, 16'd0, 1'b0, 16'd0, source_mac, (k % 2) ? MAC_E : MAC_A, 11'd1 + k[10:0] % 11'd3};
        @(posedge clk);
        while (!ing_ready)
          @(posedge clk);
        header_source[header_count] = 11'd1 + k[10:0] % 11'd3;
        header_cycle[header_count] = cycle;
        header_done[header_count] = 1'b0;
        header_count = header_count + 1;
        #0.1;
      end
      ing_valid = 1'b0;
    end
  endtask

  // egress monitor and order check
  integer descriptor_count = 0;
  reg [63:0] descriptor [0:MAX_DESCRIPTORS-1];
  integer descriptor_cycle [0:MAX_DESCRIPTORS-1];
  integer newest [0:2047];
  integer n;
  integer handle;
  integer source;
  reg reset_seen = 1'b0;

  initial begin
    for (n = 0; n < 2048; n = n + 1)
      newest[n] = -1;
  end

  always @(posedge clk) begin
    if (reset_seen && (egr_valid === 1'bx || ing_ready === 1'bx)) begin
      $display("ERROR egr_valid or ing_ready unknown in cycle %0d", cycle);
      errors = errors + 1;
    end
    if (egr_valid === 1'b1 && egr_ready) begin
      handle = egr_data[31:0];
      if (^egr_data === 1'bx || handle < 0 || handle >= header_count) begin
        $display("ERROR descriptor %h in cycle %0d has no header", egr_data, cycle);
        errors = errors + 1;
      end else begin
        source = header_source[handle];
        descriptor[descriptor_count] = egr_data;
        descriptor_cycle[descriptor_count] = cycle;
        descriptor_count = descriptor_count + 1;
        if (header_done[handle]) begin
          $display("ERROR descriptor after the last one of header %0d", handle);
          errors = errors + 1;
        end
        if (newest[source] > handle) begin
          $display("ERROR header %0d passed header %0d of session %0d", handle, newest[source], source);
          errors = errors + 1;
        end
        if (newest[source] >= 0 && newest[source] < handle && !header_done[newest[source]]) begin
          $display("ERROR header %0d started before header %0d of its session ended", handle, newest[source]);
          errors = errors + 1;
        end
        newest[source] = handle;
        if (egr_data[57])
          header_done[handle] = 1'b1;
      end
    end
  end

  task automatic wait_done(input integer handle);
    integer guard;
    begin
      guard = 0;
      while (!header_done[handle] && guard < 2000) begin
        @(posedge clk);
        guard = guard + 1;
      end
      if (!header_done[handle]) begin
        $display("ERROR header %0d gave no last descriptor", handle);
        errors = errors + 1;
      end
      repeat (40) @(posedge clk);
    end
  endtask

  // expected descriptors of one header, in order
  task automatic expect_descriptor(input integer handle, input integer position, input [1:0] kind, input [10:0] destination, input [11:0] vlan, input last);
    integer d;
    integer seen;
    reg found;
    begin
      seen = 0;
      found = 1'b0;
      for (d = 0; d < descriptor_count; d = d + 1) begin
        if (descriptor[d][31:0] == handle) begin
          if (seen == position) begin
            found = 1'b1;
            if (descriptor[d][56:55] !== kind || descriptor[d][42:32] !== destination || descriptor[d][54:43] !== vlan || descriptor[d][57] !== last || descriptor[d][63:58] !== 6'd0) begin
              $display("ERROR header %0d descriptor %0d is kind %0d session %0d vlan %0d last %b, expected kind %0d session %0d vlan %0d last %b", handle, position, descriptor[d][56:55], descriptor[d][42:32], descriptor[d][54:43], descriptor[d][57], kind, destination, vlan, last);
              errors = errors + 1;
            end
          end
          seen = seen + 1;
        end
      end
      if (!found) begin
        $display("ERROR header %0d has no descriptor %0d", handle, position);
        errors = errors + 1;
      end
    end
  endtask

  task automatic expect_count(input integer handle, input integer count);
    integer d;
    integer seen;
    begin
      seen = 0;
      for (d = 0; d < descriptor_count; d = d + 1) begin
        if (descriptor[d][31:0] == handle)
          seen = seen + 1;
      end
      if (seen != count) begin
        $display("ERROR header %0d gave %0d descriptors, expected %0d", handle, seen, count);
        errors = errors + 1;
      end
    end
  endtask

  task automatic check_latency(input integer handle);
    integer d;
    integer latency;
    begin
      latency = -1;
      for (d = 0; d < descriptor_count; d = d + 1) begin
        if (descriptor[d][31:0] == handle && latency < 0)
          latency = descriptor_cycle[d] - header_cycle[handle];
      end
      $display("latency header %0d: %0d cycles", handle, latency);
      if (latency < 0 || latency > latency_limit) begin
        $display("ERROR header %0d latency %0d cycles, limit %0d", handle, latency, latency_limit);
        errors = errors + 1;
      end
    end
  endtask

  task automatic expect_gates_closed;
    begin
      if (dut.u_gate_core.open !== 1'b0 || dut.u_gate_bank0.open !== 1'b0 || dut.u_gate_bank1.open !== 1'b0 || dut.u_gate_bank2.open !== 1'b0 || dut.u_gate_bank3.open !== 1'b0) begin
        $display("ERROR gates open before a header that should wake them");
        errors = errors + 1;
      end
    end
  endtask

  task automatic expect_register(input [15:0] address, input [31:0] expected);
    reg [31:0] value;
    begin
      axi_read(address, value);
      if (value !== expected) begin
        $display("ERROR register 0x%04h reads 0x%08h, expected 0x%08h", address, value, expected);
        errors = errors + 1;
      end
    end
  endtask

  // stimulus
  reg [31:0] value;
  reg [9:0] hash_d;
  reg [119:0] entry_d;
  integer burst_first;
  integer stream_first;
  integer flood_first;
  integer reset_first;
  integer interval_milli;
  integer guard;
  integer h;
  integer pick;
  integer flood_headers;
  integer drop_descriptors;
  integer unicast_descriptors;

  initial begin
    if ($value$plusargs("latency_limit=%d", latency_limit))
      $display("latency limit %0d", latency_limit);
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);

    // resets from a running clock, so that the divider phase is set
    repeat (5) @(posedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reset_seen = 1'b1;

    guard = 0;
    value = 32'd0;
    while (value[0] !== 1'b1 && guard < 100) begin
      axi_read(ADDR_STATUS, value);
      guard = guard + 1;
    end
    if (value[0] !== 1'b1) begin
      $display("ERROR core never ready");
      errors = errors + 1;
    end
    $display("core ready in cycle %0d", cycle);

    // session contexts: 1 to 3 plain, 4 takes the outer tag, 5 invalid
    table_write(3'b001, 12'd1, {96'd0, context_word(1'b1, 8'd1, 2'd0, 12'd100, 1'b1)});
    table_write(3'b001, 12'd2, {96'd0, context_word(1'b1, 8'd1, 2'd0, 12'd100, 1'b1)});
    table_write(3'b001, 12'd3, {96'd0, context_word(1'b1, 8'd1, 2'd0, 12'd100, 1'b1)});
    table_write(3'b001, 12'd4, {96'd0, context_word(1'b1, 8'd1, 2'd1, 12'd100, 1'b1)});
    table_write(3'b001, 12'd5, {96'd0, context_word(1'b0, 8'd1, 2'd0, 12'd100, 1'b1)});

    // list of network instance 1: node 0 holds sessions 1 and 2, node 1 session 3
    table_write(3'b101, 12'd1, {96'd0, 10'd0, 1'b1, 11'd2, 10'd0});
    table_write(3'b111, 12'd0, {93'd0, 1'b0, 10'd1, 11'd2, 1'b1, 11'd1, 1'b1});
    table_write(3'b111, 12'd1, {93'd0, 1'b1, 10'd0, 11'd0, 1'b0, 11'd3, 1'b1});

    // context read back
    table_write(3'b000, 12'd4, 128'd0);
    expect_register(ADDR_TBL_DATA0, context_word(1'b1, 8'd1, 2'd1, 12'd100, 1'b1));
    expect_register(ADDR_TBL_STATUS, 32'd0);

    axi_write(ADDR_CTRL, 32'h5);
    repeat (60) @(posedge clk);

    // header 0: broadcast from session 1, learns MAC A
    send_header(11'd1, MAC_BROADCAST, MAC_A, 1'b0, 12'd0);
    wait_done(0);
    expect_count(0, 2);
    expect_descriptor(0, 0, KIND_FLOOD, 11'd2, 12'd100, 1'b0);
    expect_descriptor(0, 1, KIND_FLOOD, 11'd3, 12'd100, 1'b1);

    // header 1: session 2 to MAC A, a unicast to session 1 through idle gates
    expect_gates_closed;
    send_header(11'd2, MAC_A, MAC_B, 1'b0, 12'd0);
    wait_done(1);
    expect_count(1, 1);
    expect_descriptor(1, 0, KIND_UNICAST, 11'd1, 12'd100, 1'b1);
    check_latency(1);

    // header 2: invalid context, dropped with VLAN 0
    send_header(11'd5, MAC_A, MAC_C, 1'b0, 12'd0);
    wait_done(2);
    expect_count(2, 1);
    expect_descriptor(2, 0, KIND_DROP, 11'd5, 12'd0, 1'b1);

    // header 3: session 1 to its own MAC, dropped
    send_header(11'd1, MAC_A, MAC_A, 1'b0, 12'd0);
    wait_done(3);
    expect_count(3, 1);
    expect_descriptor(3, 0, KIND_DROP, 11'd1, 12'd100, 1'b1);

    // header 4: unknown MAC from session 3, flooded to 1 and 2
    send_header(11'd3, MAC_C, MAC_D, 1'b0, 12'd0);
    wait_done(4);
    expect_count(4, 2);
    expect_descriptor(4, 0, KIND_FLOOD, 11'd1, 12'd100, 1'b0);
    expect_descriptor(4, 1, KIND_FLOOD, 11'd2, 12'd100, 1'b1);

    // header 5: session 4 with outer VID 200 misses MAC A of VLAN 100
    send_header(11'd4, MAC_A, 48'h020000000004, 1'b1, 12'd200);
    wait_done(5);
    expect_count(5, 3);
    expect_descriptor(5, 0, KIND_FLOOD, 11'd1, 12'd200, 1'b0);
    expect_descriptor(5, 1, KIND_FLOOD, 11'd2, 12'd200, 1'b0);
    expect_descriptor(5, 2, KIND_FLOOD, 11'd3, 12'd200, 1'b1);

    // static entry for MAC E on session 3, written through the table port
    hash_d = fdb_hash({8'd1, 12'd100, MAC_E});
    entry_d = {35'd0, 4'd0, 1'b1, 1'b1, 11'd3, 8'd1, 12'd100, MAC_E};
    table_write(3'b011, {hash_d[1:0], hash_d[9:2], 2'd1}, {8'd0, entry_d});
    table_write(3'b010, {hash_d[1:0], hash_d[9:2], 2'd1}, 128'd0);
    expect_register(ADDR_TBL_DATA0, entry_d[31:0]);
    expect_register(ADDR_TBL_DATA1, entry_d[63:32]);
    expect_register(ADDR_TBL_DATA2, entry_d[95:64]);
    expect_register(ADDR_TBL_DATA3, {8'd0, entry_d[119:96]});
    expect_register(ADDR_TBL_STATUS, 32'd0);
    repeat (60) @(posedge clk);

    // header 6: session 1 to MAC E, unicast to session 3 through idle gates
    expect_gates_closed;
    send_header(11'd1, MAC_E, MAC_A, 1'b0, 12'd0);
    wait_done(6);
    expect_count(6, 1);
    expect_descriptor(6, 0, KIND_UNICAST, 11'd3, 12'd100, 1'b1);
    check_latency(6);

    // burst with a random egress ready, checked for order and completion
    burst_first = header_count;
    fork
      begin
        for (h = 0; h < 60; h = h + 1) begin
          pick = $unsigned($random(seed)) % 5;
          case (pick)
            0: send_header(11'd1 + ($unsigned($random(seed)) % 3), MAC_BROADCAST, MAC_A, 1'b0, 12'd0);
            1: send_header(11'd2, MAC_A, MAC_B, 1'b0, 12'd0);
            2: send_header(11'd3, MAC_B, MAC_D, 1'b0, 12'd0);
            3: send_header(11'd5, MAC_A, MAC_C, 1'b0, 12'd0);
            default: send_header(11'd1, MAC_C, MAC_A, 1'b0, 12'd0);
          endcase
        end
      end
      begin
        repeat (400) begin
          @(posedge clk);
          #0.1;
          egr_ready = ($unsigned($random(seed)) % 4) != 0;
        end
        egr_ready = 1'b1;
      end
    join
    guard = 0;
    while (!header_done[header_count - 1] && guard < 3000) begin
      @(posedge clk);
      guard = guard + 1;
    end
    repeat (100) @(posedge clk);
    for (h = burst_first; h < header_count; h = h + 1) begin
      if (!header_done[h]) begin
        $display("ERROR header %0d of the burst gave no last descriptor", h);
        errors = errors + 1;
      end
    end

    // sustained stream: lookups to MAC A and MAC E, learns of new MACs on every bank
    stream_first = header_count;
    send_stream(200);
    interval_milli = (1000 * (header_cycle[header_count - 1] - header_cycle[stream_first])) / (header_count - 1 - stream_first);
    $display("header interval %0d milli-cycles over %0d headers", interval_milli, header_count - stream_first);
    if (interval_milli > 2000) begin
      $display("ERROR header interval %0d above 2000", interval_milli);
      errors = errors + 1;
    end
    guard = 0;
    while (!header_done[header_count - 1] && guard < 3000) begin
      @(posedge clk);
      guard = guard + 1;
    end
    repeat (100) @(posedge clk);
    for (h = stream_first; h < header_count; h = h + 1) begin
      if (!header_done[h]) begin
        $display("ERROR header %0d of the stream gave no last descriptor", h);
        errors = errors + 1;
      end
    end

    // flood stream: network instance 2 lists sessions 16 to 31 on nodes 2 to 9
    for (h = 16; h < 20; h = h + 1)
      table_write(3'b001, h[11:0], {96'd0, context_word(1'b1, 8'd2, 2'd0, 12'd300, 1'b0)});
    table_write(3'b101, 12'd2, {96'd0, 10'd0, 1'b1, 11'd8, 10'd2});
    for (h = 0; h < 8; h = h + 1)
      table_write(3'b111, 12'd2 + h[11:0], {93'd0, h == 7, 10'd3 + h[9:0], 11'd17 + 11'd2 * h[10:0], 1'b1, 11'd16 + 11'd2 * h[10:0], 1'b1});
    flood_first = descriptor_count;
    for (h = 0; h < 24; h = h + 1)
      send_header(11'd16 + h[10:0] % 11'd4, MAC_BROADCAST, 48'h020000001000 + h, 1'b0, 12'd0);
    guard = 0;
    while (!header_done[header_count - 1] && guard < 3000) begin
      @(posedge clk);
      guard = guard + 1;
    end
    if (descriptor_count - flood_first != 24 * 15) begin
      $display("ERROR flood stream gave %0d copies, expected %0d", descriptor_count - flood_first, 24 * 15);
      errors = errors + 1;
    end
    interval_milli = (1000 * (descriptor_cycle[flood_first + 300] - descriptor_cycle[flood_first + 30])) / 270;
    $display("replica interval %0d milli-cycles", interval_milli);
    if (interval_milli > 1000) begin
      $display("ERROR replica interval %0d above 1000", interval_milli);
      errors = errors + 1;
    end

    // counters against the descriptors seen
    flood_headers = 0;
    drop_descriptors = 0;
    unicast_descriptors = 0;
    for (h = 0; h < descriptor_count; h = h + 1) begin
      if (descriptor[h][56:55] == KIND_DROP)
        drop_descriptors = drop_descriptors + 1;
      if (descriptor[h][56:55] == KIND_UNICAST)
        unicast_descriptors = unicast_descriptors + 1;
      if (descriptor[h][56:55] == KIND_FLOOD && descriptor[h][57])
        flood_headers = flood_headers + 1;
    end
    expect_register(ADDR_HDR_COUNT, header_count);
    expect_register(ADDR_UCAST_COUNT, unicast_descriptors);
    expect_register(ADDR_FLOOD_COUNT, flood_headers);
    expect_register(ADDR_DROP_COUNT, drop_descriptors);

    // every root gate closes once the traffic has drained
    repeat (100) @(posedge clk);
    if (dut.u_gate_core.open !== 1'b0 || dut.u_gate_repl.open !== 1'b0 || dut.u_gate_bank0.open !== 1'b0 || dut.u_gate_bank1.open !== 1'b0 || dut.u_gate_bank2.open !== 1'b0 || dut.u_gate_bank3.open !== 1'b0) begin
      $display("ERROR root gates still open when idle: core %b repl %b banks %b%b%b%b", dut.u_gate_core.open, dut.u_gate_repl.open, dut.u_gate_bank3.open, dut.u_gate_bank2.open, dut.u_gate_bank1.open, dut.u_gate_bank0.open);
      errors = errors + 1;
    end

    // core reset in mid-traffic: earlier headers may be lost, later ones complete
    fork
      begin
        for (h = 0; h < 20; h = h + 1)
          send_header(11'd1 + h[10:0] % 11'd3, (h % 2) ? MAC_BROADCAST : MAC_A, MAC_C, 1'b0, 12'd0);
      end
      begin
        repeat (25) @(posedge clk);
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        rst_n = 1'b1;
        wait (dut.core_rst_n === 1'b1);
        reset_first = header_count;
        for (n = 0; n < reset_first; n = n + 1)
          header_done[n] = 1'b1;
      end
    join
    guard = 0;
    while (!header_done[header_count - 1] && guard < 3000) begin
      @(posedge clk);
      guard = guard + 1;
    end
    repeat (50) @(posedge clk);
    if (header_count == reset_first) begin
      $display("ERROR no header accepted after the core reset");
      errors = errors + 1;
    end
    for (h = reset_first; h < header_count; h = h + 1) begin
      if (!header_done[h]) begin
        $display("ERROR header %0d after the core reset gave no last descriptor", h);
        errors = errors + 1;
      end
    end
    expect_register(ADDR_HDR_COUNT, header_count - reset_first);
    $display("header count after the core reset %0d", header_count - reset_first);

    $display("headers %0d descriptors %0d unicast %0d floods %0d drops %0d", header_count, descriptor_count, unicast_descriptors, flood_headers, drop_descriptors);
    if (errors == 0)
      $display("PASS ebr_top smoke");
    else
      $display("FAIL ebr_top smoke: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("FAIL ebr_top smoke: time-out");
    $finish;
  end
endmodule
