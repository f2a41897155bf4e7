  // register master, one process for writes and one for reads, each serving
  // the accesses of every thread in order
  bit axi_random = 1'b0;
  bit axi_abort = 1'b0;
  int commands_sent = 0;
  int commands_due = 0;
  longint command_cycle = 0;

  logic [15:0] access_address [2][$];
  logic [31:0] access_data [2][$];
  int access_id [2][$];
  int access_issued = 0;
  logic [31:0] served_data [int];
  int served_response [int];

  function automatic int valid_delay();
    if (!axi_random || $urandom_range(0, 2) != 0)
      return 0;
    return $urandom_range(1, 4);
  endfunction

  function automatic logic response_ready();
    return !axi_random || $urandom_range(0, 2) != 0;
  endfunction

  task automatic axi_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result, output int response);
    int id = ++access_issued;
    access_address[write].push_back(address);
    access_data[write].push_back(data);
    access_id[write].push_back(id);
    while (!served_response.exists(id))
      @(negedge clk);
    result = served_data[id];
    response = served_response[id];
    served_data.delete(id);
    served_response.delete(id);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output int response);
    logic [31:0] ignored;
    axi_access(1'b1, address, data, ignored, response);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response);
    axi_access(1'b0, address, 32'h0, data, response);
  endtask

  // A transfer is seen on the falling edge after the rising edge that made it,
  // from the values driven and sampled on the falling edge before. One process
  // for each channel issues the accesses in order and another takes their
  // responses in order. With axi_random the next access may be issued before
  // the response of the one before it is taken.
  int outstanding_id [2][$];
  bit issuing [2] = '{1'b0, 1'b0};

  function automatic void update_active(input bit write);
    if (write)
      axi_write_active = issuing[1] || outstanding_id[1].size() != 0;
    else
      axi_read_active = issuing[0] || outstanding_id[0].size() != 0;
  endfunction

  task automatic issue(input bit write);
    logic [15:0] address;
    logic [31:0] data;
    int id;
    int address_delay;
    int data_delay;
    bit address_done;
    bit data_done;
    logic address_ready_q;
    logic data_ready_q;
    forever begin
      while (access_address[write].size() == 0 || !reg_rst_n || axi_abort
             || outstanding_id[write].size() >= (axi_random ? 2 : 1))
        @(negedge reg_clk);
      address = access_address[write].pop_front();
      data = access_data[write].pop_front();
      id = access_id[write].pop_front();
      address_delay = valid_delay();
      data_delay = write ? valid_delay() : 0;
      address_done = 1'b0;
      data_done = !write;
      address_ready_q = 1'b0;
      data_ready_q = 1'b0;
      issuing[write] = 1'b1;
      update_active(write);
      forever begin
        @(negedge reg_clk);
        if (axi_abort) begin
          served_data[id] = 32'h0;
          served_response[id] = RESP_ABORTED;
          break;
        end
        if (write && s_axil_awvalid && address_ready_q)
          address_done = 1'b1;
        if (!write && s_axil_arvalid && address_ready_q)
          address_done = 1'b1;
        if (write && s_axil_wvalid && data_ready_q)
          data_done = 1'b1;
        if (address_done && data_done) begin
          if (write && address == REG_TBL_CMD) begin
            command_cycle = cycle;
            commands_sent++;
          end
          outstanding_id[write].push_back(id);
          break;
        end
        if (write) begin
          s_axil_awvalid = !address_done && address_delay == 0;
          s_axil_awaddr = s_axil_awvalid ? address : 16'($urandom);
          s_axil_wvalid = !data_done && data_delay == 0;
          s_axil_wdata = s_axil_wvalid ? data : $urandom;
          s_axil_wstrb = s_axil_wvalid ? 4'hf : 4'($urandom);
          address_ready_q = s_axil_awready;
          data_ready_q = s_axil_wready;
          if (address == REG_TBL_CMD && (address_done || s_axil_awvalid && s_axil_awready)
              && (data_done || s_axil_wvalid && s_axil_wready))
            commands_due++;
        end else begin
          s_axil_arvalid = !address_done && address_delay == 0;
          s_axil_araddr = s_axil_arvalid ? address : 16'($urandom);
          address_ready_q = s_axil_arready;
        end
        if (address_delay > 0)
          address_delay--;
        if (data_delay > 0)
          data_delay--;
      end
      if (write) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end else begin
        s_axil_arvalid = 1'b0;
      end
      issuing[write] = 1'b0;
      update_active(write);
    end
  endtask

  task automatic respond(input bit write);
    int id;
    logic response_valid_q = 1'b0;
    logic [1:0] response_q = '0;
    logic [31:0] read_q = '0;
    forever begin
      @(negedge reg_clk);
      if (axi_abort) begin
        while (outstanding_id[write].size() != 0) begin
          id = outstanding_id[write].pop_front();
          served_data[id] = 32'h0;
          served_response[id] = RESP_ABORTED;
        end
        response_valid_q = 1'b0;
      end else if ((write ? s_axil_bready : s_axil_rready) && response_valid_q) begin
        if (outstanding_id[write].size() == 0) begin
          fail($sformatf("%s response taken with no access outstanding", write ? "write" : "read"));
        end else begin
          id = outstanding_id[write].pop_front();
          served_data[id] = write ? 32'h0 : read_q;
          served_response[id] = response_q;
        end
      end
      update_active(write);
      if (write) begin
        s_axil_bready = outstanding_id[1].size() != 0 && !axi_abort ? response_ready() : 1'b0;
        response_valid_q = s_axil_bvalid;
        response_q = s_axil_bresp;
      end else begin
        s_axil_rready = outstanding_id[0].size() != 0 && !axi_abort ? response_ready() : 1'b0;
        response_valid_q = s_axil_rvalid;
        response_q = s_axil_rresp;
        read_q = s_axil_rdata;
      end
    end
  endtask

  initial
    issue(1'b1);

  initial
    issue(1'b0);

  initial
    respond(1'b1);

  initial
    respond(1'b0);

  // accesses that must succeed; an access cut by a register reset is repeated
  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    int response;
    do
      axi_write(address, data, response);
    while (response == RESP_ABORTED);
    if (response != RESP_OKAY)
      fail($sformatf("write of %08h to %04h answered %0d", data, address, response));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    int response;
    do
      axi_read(address, data, response);
    while (response == RESP_ABORTED);
    if (response != RESP_OKAY)
      fail($sformatf("read of %04h answered %0d", address, response));
  endtask

  task automatic register_check(input logic [15:0] address, input logic [31:0] wanted, input logic [31:0] mask);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (wanted & mask))
      fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, data, wanted, mask));
  endtask

  function automatic int table_words(input int table_id);
    case (table_id)
      TABLE_FDB: return 4;
      TABLE_NODE: return 2;
      default: return 1;
    endcase
  endfunction

  task automatic table_request(input int table_id, input bit write, input logic [11:0] index, output int response);
    register_write(REG_TBL_INDEX, 32'(index));
    axi_write(REG_TBL_CMD, 32'(table_id << 1 | int'(write)), response);
  endtask

  task automatic table_write(input int table_id, input logic [11:0] index, input logic [127:0] data,
                             output int response);
    for (int word = 0; word < table_words(table_id); word++)
      register_write(REG_TBL_DATA + 16'(4 * word), data[32 * word +: 32]);
    table_request(table_id, 1'b1, index, response);
  endtask

  task automatic table_read(input int table_id, input logic [11:0] index, output logic [127:0] data,
                            output logic [1:0] status, output int response, input logic [3:0] words = 4'hf);
    logic [31:0] value;
    data = '0;
    status = 2'd3;
    table_request(table_id, 1'b0, index, response);
    if (response != RESP_OKAY)
      return;
    register_read(REG_TBL_STATUS, value);
    status = value[1:0];
    for (int word = 0; word < table_words(table_id); word++)
      if (words[word]) begin
        register_read(REG_TBL_DATA + 16'(4 * word), value);
        data[32 * word +: 32] = value;
      end
  endtask
