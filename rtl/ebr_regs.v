module ebr_regs (
  input clk_reg,
  input rst_n,

  input s_axil_awvalid,
  output reg s_axil_awready,
  input [15:0] s_axil_awaddr,
  input s_axil_wvalid,
  output reg s_axil_wready,
  input [31:0] s_axil_wdata,
  input [3:0] s_axil_wstrb,
  output s_axil_bvalid,
  input s_axil_bready,
  output [1:0] s_axil_bresp,
  input s_axil_arvalid,
  output reg s_axil_arready,
  input [15:0] s_axil_araddr,
  output s_axil_rvalid,
  input s_axil_rready,
  output [31:0] s_axil_rdata,
  output [1:0] s_axil_rresp,
  output reg irq,

  output ctrl_enable,
  output ctrl_aging,
  output ctrl_learn,
  output [31:0] age_period,
  input core_ready,
  input [287:0] counters,
  input [3:0] irq_evt,

  output reg treq_toggle,
  output treq_write,
  output [1:0] treq_table,
  output [11:0] treq_index,
  output [127:0] treq_data,
  output reg [15:0] treq_inject,
  output reg [2:0] treq_tag,
  input tcpl_toggle,
  input [2:0] tcpl_tag,
  input tcpl_error,
  input [1:0] tcpl_status,
  input [127:0] tcpl_data,
  input engine_idle
);

  localparam [1:0] RESP_OKAY = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  localparam [15:0] ADDR_ID = 16'h0000;
  localparam [15:0] ADDR_CTRL = 16'h0004;
  localparam [15:0] ADDR_STATUS = 16'h0008;
  localparam [15:0] ADDR_AGE_PERIOD = 16'h000C;
  localparam [15:0] ADDR_IRQ_STATUS = 16'h0010;
  localparam [15:0] ADDR_IRQ_ENABLE = 16'h0014;
  localparam [15:0] ADDR_ECC_INJECT = 16'h0018;
  localparam [15:0] ADDR_TBL_CMD = 16'h0020;
  localparam [15:0] ADDR_TBL_INDEX = 16'h0024;
  localparam [15:0] ADDR_TBL_STATUS = 16'h0028;
  localparam [15:0] ADDR_TBL_DATA0 = 16'h0030;
  localparam [15:0] ADDR_TBL_DATA1 = 16'h0034;
  localparam [15:0] ADDR_TBL_DATA2 = 16'h0038;
  localparam [15:0] ADDR_TBL_DATA3 = 16'h003C;
  localparam [15:0] ADDR_COUNTER_FIRST = 16'h0040;
  localparam [15:0] ADDR_COUNTER_LAST = 16'h0060;

  localparam [31:0] ID_VALUE = 32'h45420100;

  // registers
  reg [2:0] ctrl;
  reg [31:0] age_period_reg;
  reg [4:0] irq_status;
  reg [4:0] irq_enable;
  reg [15:0] ecc_inject;
  reg [2:0] tbl_cmd;
  reg [11:0] tbl_index;
  reg [1:0] tbl_status;
  reg [127:0] tbl_data;

  // channel state
  reg write_address_full;
  reg [15:0] write_address;
  reg write_data_full;
  reg [31:0] write_data;
  reg [3:0] write_strobe;
  reg read_address_full;
  reg [15:0] read_address;
  reg engine_synced;
  reg table_busy;
  reg completion_seen;
  reg reset_n_delayed;

  wire b_space;
  wire r_space;

  // channel handshakes
  wire address_taken = s_axil_awvalid && s_axil_awready;
  wire data_taken = s_axil_wvalid && s_axil_wready;
  wire read_taken = s_axil_arvalid && s_axil_arready;

  wire write_fire = rst_n && write_address_full && write_data_full && !table_busy && b_space;
  wire read_fire = rst_n && read_address_full && r_space;

  // write decode
  wire [31:0] strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  wire [31:0] data_masked = write_data & strobe_mask;

  wire hit_ctrl = write_fire && (write_address == ADDR_CTRL);
  wire hit_age_period = write_fire && (write_address == ADDR_AGE_PERIOD);
  wire hit_irq_status = write_fire && (write_address == ADDR_IRQ_STATUS);
  wire hit_irq_enable = write_fire && (write_address == ADDR_IRQ_ENABLE);
  wire hit_ecc_inject = write_fire && (write_address == ADDR_ECC_INJECT);
  wire hit_tbl_cmd = write_fire && (write_address == ADDR_TBL_CMD);
  wire hit_tbl_index = write_fire && (write_address == ADDR_TBL_INDEX);
  wire hit_tbl_data0 = write_fire && (write_address == ADDR_TBL_DATA0);
  wire hit_tbl_data1 = write_fire && (write_address == ADDR_TBL_DATA1);
  wire hit_tbl_data2 = write_fire && (write_address == ADDR_TBL_DATA2);
  wire hit_tbl_data3 = write_fire && (write_address == ADDR_TBL_DATA3);

  wire write_listed = (write_address == ADDR_ID) || (write_address == ADDR_CTRL) || (write_address == ADDR_STATUS) || (write_address == ADDR_AGE_PERIOD) || (write_address == ADDR_IRQ_STATUS) || (write_address == ADDR_IRQ_ENABLE) || (write_address == ADDR_ECC_INJECT) || (write_address == ADDR_TBL_CMD) || (write_address == ADDR_TBL_INDEX) || (write_address == ADDR_TBL_STATUS) || ((write_address[15:4] == 12'h003) && (write_address[1:0] == 2'b00)) || ((write_address >= ADDR_COUNTER_FIRST) && (write_address <= ADDR_COUNTER_LAST) && (write_address[1:0] == 2'b00));

  // table request
  // Bits of TBL_CMD take their new value in the same edge that starts the
  // request, so the command is built from the merged write data.
  wire [2:0] tbl_cmd_next = (tbl_cmd & ~strobe_mask[2:0]) | data_masked[2:0];
  wire table_start = hit_tbl_cmd && core_ready;
  wire table_refused = hit_tbl_cmd && !core_ready;
  wire completion_new = tcpl_toggle != completion_seen;
  wire table_complete = table_busy && completion_new && (tcpl_tag == treq_tag);
  wire table_aborted = table_busy && !table_complete && !core_ready;
  wire table_error = table_refused || table_aborted || (table_complete && tcpl_error);
  wire table_read_done = table_complete && !tcpl_error && !treq_write;

  // write response
  wire b_push = (write_fire && !table_start) || table_complete || table_aborted;
  wire [1:0] b_push_resp = (table_error || (write_fire && !write_listed)) ? RESP_SLVERR : RESP_OKAY;

  ebr_regs_response_buffer #(
    .WIDTH(2)
  ) u_write_response (
    .clk(clk_reg),
    .rst_n(reset_n_delayed),
    .push(b_push),
    .push_data(b_push_resp),
    .space(b_space),
    .ready(s_axil_bready),
    .valid(s_axil_bvalid),
    .data(s_axil_bresp)
  );

  // read decode
  reg [31:0] read_value;
  reg read_listed;

  always @(*) begin
    read_value = 32'd0;
    read_listed = 1'b1;
    case (read_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {29'd0, ctrl};
      ADDR_STATUS: read_value = {30'd0, table_busy, core_ready};
      ADDR_AGE_PERIOD: read_value = age_period_reg;
      ADDR_IRQ_STATUS: read_value = {27'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {27'd0, irq_enable};
      ADDR_ECC_INJECT: read_value = {16'd0, ecc_inject};
      ADDR_TBL_CMD: read_value = {29'd0, tbl_cmd};
      ADDR_TBL_INDEX: read_value = {20'd0, tbl_index};
      ADDR_TBL_STATUS: read_value = {30'd0, tbl_status};
      ADDR_TBL_DATA0: read_value = tbl_data[31:0];
      ADDR_TBL_DATA1: read_value = tbl_data[63:32];
      ADDR_TBL_DATA2: read_value = tbl_data[95:64];
      ADDR_TBL_DATA3: read_value = tbl_data[127:96];
      16'h0040: read_value = counters[31:0];
      16'h0044: read_value = counters[63:32];
      16'h0048: read_value = counters[95:64];
      16'h004C: read_value = counters[127:96];
      16'h0050: read_value = counters[159:128];
      16'h0054: read_value = counters[191:160];
      16'h0058: read_value = counters[223:192];
      16'h005C: read_value = counters[255:224];
      16'h0060: read_value = counters[287:256];
      default: read_listed = 1'b0;
    endcase
  end

  wire [33:0] r_push_data = {read_listed ? RESP_OKAY : RESP_SLVERR, read_value};

  ebr_regs_response_buffer #(
    .WIDTH(34)
  ) u_read_response (
    .clk(clk_reg),
    .rst_n(reset_n_delayed),
    .push(read_fire),
    .push_data(r_push_data),
    .space(r_space),
    .ready(s_axil_rready),
    .valid(s_axil_rvalid),
    .data({s_axil_rresp, s_axil_rdata})
  );

  // channel state next values
  wire write_address_full_next = address_taken || (write_address_full && !write_fire);
  wire write_data_full_next = data_taken || (write_data_full && !write_fire);
  wire read_address_full_next = read_taken || (read_address_full && !read_fire);
  wire table_busy_next = table_start || (table_busy && !table_complete && !table_aborted);

  // After a register reset no access is taken until the engine has been seen
  // idle. A request launched just before the reset is then either finished or
  // already visible as busy, so its completion cannot end a new access.
  wire engine_synced_next = engine_synced || engine_idle;

  // The state is reset one clk_reg cycle after the synchronized reset, while
  // the readies already fall on it. A transfer is then never taken in a cycle
  // in which the logic behind the port is in reset.
  always @(posedge clk_reg) begin
    reset_n_delayed <= rst_n;
  end

  always @(posedge clk_reg) begin
    if (!reset_n_delayed) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      read_address_full <= 1'b0;
      engine_synced <= 1'b0;
      table_busy <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      write_address_full <= write_address_full_next;
      write_data_full <= write_data_full_next;
      read_address_full <= read_address_full_next;
      engine_synced <= engine_synced_next;
      table_busy <= table_busy_next;
      s_axil_awready <= rst_n && engine_synced_next && !write_address_full_next && !table_busy_next;
      s_axil_wready <= rst_n && engine_synced_next && !write_data_full_next && !table_busy_next;
      s_axil_arready <= rst_n && engine_synced_next && !read_address_full_next;
    end
  end

  // channel payloads
  always @(posedge clk_reg) begin
    if (!reset_n_delayed) begin
      write_address <= 16'd0;
      write_data <= 32'd0;
      write_strobe <= 4'd0;
      read_address <= 16'd0;
    end else begin
      if (address_taken)
        write_address <= s_axil_awaddr;
      if (data_taken) begin
        write_data <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
      end
      if (read_taken)
        read_address <= s_axil_araddr;
    end
  end

  // configuration registers
  always @(posedge clk_reg) begin
    if (!reset_n_delayed) begin
      ctrl <= 3'd0;
      age_period_reg <= 32'd0;
      irq_enable <= 5'd0;
      tbl_cmd <= 3'd0;
      tbl_index <= 12'd0;
    end else begin
      if (hit_ctrl)
        ctrl <= (ctrl & ~strobe_mask[2:0]) | data_masked[2:0];
      if (hit_age_period)
        age_period_reg <= (age_period_reg & ~strobe_mask) | data_masked;
      if (hit_irq_enable)
        irq_enable <= (irq_enable & ~strobe_mask[4:0]) | data_masked[4:0];
      if (hit_tbl_cmd)
        tbl_cmd <= tbl_cmd_next;
      if (hit_tbl_index)
        tbl_index <= (tbl_index & ~strobe_mask[11:0]) | data_masked[11:0];
    end
  end

  // error injection
  // The enables return to 0 once a table write has taken them, so one write
  // to ECC_INJECT corrupts exactly one stored word.
  always @(posedge clk_reg) begin
    if (!reset_n_delayed) begin
      ecc_inject <= 16'd0;
    end else if (table_start && tbl_cmd_next[0]) begin
      ecc_inject[7] <= 1'b0;
      ecc_inject[15] <= 1'b0;
    end else if (hit_ecc_inject) begin
      ecc_inject <= (ecc_inject & ~strobe_mask[15:0]) | data_masked[15:0];
    end
  end

  // interrupt
  wire [4:0] irq_clear = hit_irq_status ? data_masked[4:0] : 5'd0;
  wire [4:0] irq_set = {table_error, irq_evt};
  wire [4:0] irq_status_next = (irq_status & ~irq_clear) | irq_set;

  always @(posedge clk_reg) begin
    if (!reset_n_delayed) begin
      irq_status <= 5'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq <= |(irq_status_next & irq_enable);
    end
  end

  // table data and status
  always @(posedge clk_reg) begin
    if (!reset_n_delayed) begin
      tbl_data <= 128'd0;
      tbl_status <= 2'd0;
    end else if (table_read_done) begin
      tbl_data <= tcpl_data;
      tbl_status <= tcpl_status;
    end else begin
      if (hit_tbl_data0)
        tbl_data[31:0] <= (tbl_data[31:0] & ~strobe_mask) | data_masked;
      if (hit_tbl_data1)
        tbl_data[63:32] <= (tbl_data[63:32] & ~strobe_mask) | data_masked;
      if (hit_tbl_data2)
        tbl_data[95:64] <= (tbl_data[95:64] & ~strobe_mask) | data_masked;
      if (hit_tbl_data3)
        tbl_data[127:96] <= (tbl_data[127:96] & ~strobe_mask) | data_masked;
    end
  end

  // request to the table engine
  // A register reset returns the toggle to 0 with tag 0, and the engine takes
  // a toggle change with tag 0 as a resynchronization, not as a request.
  // Every completion toggle is absorbed, so one whose tag no longer matches
  // the open request is dropped.
  always @(posedge clk_reg) begin
    if (!reset_n_delayed) begin
      treq_toggle <= 1'b0;
      treq_tag <= 3'd0;
      treq_inject <= 16'd0;
      completion_seen <= tcpl_toggle;
    end else begin
      completion_seen <= tcpl_toggle;
      if (table_start) begin
        treq_toggle <= !treq_toggle;
        treq_tag <= (treq_tag == 3'd7) ? 3'd1 : treq_tag + 3'd1;
        treq_inject <= tbl_cmd_next[0] ? ecc_inject : 16'd0;
      end
    end
  end

  assign ctrl_enable = ctrl[0];
  assign ctrl_aging = ctrl[1];
  assign ctrl_learn = ctrl[2];
  assign age_period = age_period_reg;
  assign treq_write = tbl_cmd[0];
  assign treq_table = tbl_cmd[2:1];
  assign treq_index = tbl_index;
  assign treq_data = tbl_data;

endmodule
