module ebr_table_engine (
  input clk,
  input rst_n,
  input reg_phase,
  // verilator lint_off UNUSEDSIGNAL
  input core_ready,
  // verilator lint_on UNUSEDSIGNAL

  input treq_toggle,
  input treq_write,
  input [1:0] treq_table,
  input [11:0] treq_index,
  // verilator lint_off UNUSEDSIGNAL
  input [127:0] treq_data,
  // verilator lint_on UNUSEDSIGNAL
  input [15:0] treq_inject,
  input [2:0] treq_tag,
  output reg tcpl_toggle,
  output reg [2:0] tcpl_tag,
  output tcpl_error,
  output reg [1:0] tcpl_status,
  output reg [127:0] tcpl_data,
  output reg engine_idle,

  output reg tctx_valid,
  output tctx_write,
  output [10:0] tctx_index,
  output [38:0] tctx_wdata,
  input tctx_done,
  input [38:0] tctx_rdata,

  output reg tfdb_valid,
  output tfdb_write,
  output [1:0] tfdb_bank,
  output [7:0] tfdb_set,
  output [1:0] tfdb_way,
  output [4:0] tfdb_tag,
  output [119:0] tfdb_data,
  output [15:0] tfdb_inject,
  input tfdb_ready,
  input tfdb_rsp_valid,
  input [4:0] tfdb_rsp_tag,
  input [1:0] tfdb_rsp_status,
  input [119:0] tfdb_rsp_data,

  output reg trepl_valid,
  output trepl_write,
  output trepl_node,
  output [9:0] trepl_index,
  output [2:0] trepl_tag,
  output [63:0] trepl_wdata,
  input trepl_rsp_valid,
  input [2:0] trepl_rsp_tag,
  input [63:0] trepl_rsp_data,

  output reg [3:0] twake_bank,
  output reg twake_repl,
  output reg twake_core,

  output reg evt_corr,
  output reg evt_uncorr,
  output reg evt_parity
);

  localparam [1:0] TABLE_CONTEXT = 2'd0;
  localparam [1:0] TABLE_FDB = 2'd1;

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_PREPARE = 3'd1;
  localparam [2:0] STATE_ISSUE = 3'd2;
  localparam [2:0] STATE_CONTEXT = 3'd3;
  localparam [2:0] STATE_FDB_REQUEST = 3'd4;
  localparam [2:0] STATE_RESPONSE = 3'd5;
  localparam [2:0] STATE_CHECK = 3'd6;
  localparam [2:0] STATE_FINISH = 3'd7;

  reg [2:0] state;
  reg request_seen;
  reg request_write;
  reg [1:0] request_table;
  reg [11:0] request_index;
  reg [119:0] request_data;
  reg [15:0] request_inject;
  reg [2:0] request_tag;
  reg [63:0] response_word;
  reg [71:0] write_word;

  // request from the register block
  // The bundle is launched on clk_reg and only sampled on edges where clk_reg
  // also rises, so it has been stable for a full core cycle. A toggle change
  // with tag 0 comes from a register reset and only resynchronizes. The
  // register block refuses requests while core_ready is low, and a core
  // reset clears the engine before core_ready can fall, so core_ready is not
  // needed here.
  wire toggle_changed = reg_phase && (treq_toggle != request_seen);
  wire accept = (state == STATE_IDLE) && toggle_changed && (treq_tag != 3'd0);

  wire is_context = request_table == TABLE_CONTEXT;
  wire is_fdb = request_table == TABLE_FDB;
  wire is_node = request_table[0];

  // error injection masks
  reg [38:0] context_flip;
  reg [63:0] list_flip;
  integer bit_index;
  reg [6:0] position;

  always @(*) begin
    list_flip = 64'd0;
    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
      position = bit_index[6:0];
      list_flip[bit_index] = (request_inject[7] && (request_inject[6:0] == position)) || (request_inject[15] && (request_inject[14:8] == position));
    end
    context_flip = list_flip[38:0];
  end

  // context code
  wire [38:0] context_code;
  wire [31:0] context_read;
  wire context_corrected;
  wire context_uncorrectable;

  ebr_secded39_enc u_encoder (
    .data(request_data[31:0]),
    .code(context_code)
  );

  ebr_secded39_dec u_decoder (
    .code(response_word[38:0]),
    .data(context_read),
    .corrected(context_corrected),
    .uncorrectable(context_uncorrectable)
  );

  // list words with even parity
  wire head_parity = ^request_data[30:0];
  wire node_parity = ^request_data[62:0];
  wire [32:0] list_high = is_node ? {node_parity, request_data[62:31]} : {32'd0, head_parity};
  wire head_error = ^response_word[31:0];
  wire node_error = ^response_word[63:0];
  wire list_error = is_node ? node_error : head_error;
  wire [127:0] list_read = is_node ? {65'd0, response_word[62:0]} : {97'd0, response_word[30:0]};

  wire fdb_answer = tfdb_rsp_valid && (tfdb_rsp_tag == {2'b00, request_tag});
  wire list_answer = trepl_rsp_valid && (trepl_rsp_tag == request_tag);

  // control
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      request_seen <= treq_toggle;
      engine_idle <= 1'b1;
      tcpl_toggle <= 1'b0;
      tcpl_tag <= 3'd0;
      tctx_valid <= 1'b0;
      tfdb_valid <= 1'b0;
      trepl_valid <= 1'b0;
      twake_bank <= 4'd0;
      twake_repl <= 1'b0;
      twake_core <= 1'b0;
      evt_corr <= 1'b0;
      evt_uncorr <= 1'b0;
      evt_parity <= 1'b0;
    end else begin
      evt_corr <= 1'b0;
      evt_uncorr <= 1'b0;
      evt_parity <= 1'b0;
      trepl_valid <= 1'b0;
      if (reg_phase)
        request_seen <= treq_toggle;

      case (state)
        STATE_IDLE: begin
          if (accept) begin
            engine_idle <= 1'b0;
            state <= STATE_PREPARE;
            twake_core <= (treq_table == TABLE_CONTEXT) || (treq_table == TABLE_FDB);
            twake_repl <= treq_table[1];
            twake_bank <= (treq_table == TABLE_FDB) ? (4'd1 << treq_index[11:10]) : 4'd0;
          end
        end

        // The partition is presented the request two cycles after its wake,
        // the earliest its root gate can give it a clock edge.
        STATE_PREPARE: begin
          state <= STATE_ISSUE;
        end

        STATE_ISSUE: begin
          if (is_context) begin
            tctx_valid <= 1'b1;
            state <= STATE_CONTEXT;
          end else if (is_fdb) begin
            tfdb_valid <= 1'b1;
            state <= STATE_FDB_REQUEST;
          end else begin
            trepl_valid <= 1'b1;
            state <= STATE_RESPONSE;
          end
        end

        STATE_CONTEXT: begin
          if (tctx_done) begin
            tctx_valid <= 1'b0;
            state <= request_write ? STATE_FINISH : STATE_CHECK;
          end
        end

        STATE_FDB_REQUEST: begin
          if (tfdb_ready) begin
            tfdb_valid <= 1'b0;
            state <= STATE_RESPONSE;
          end
        end

        STATE_RESPONSE: begin
          if (is_fdb && fdb_answer)
            state <= STATE_FINISH;
          if (!is_fdb && list_answer)
            state <= request_write ? STATE_FINISH : STATE_CHECK;
        end

        STATE_CHECK: begin
          state <= STATE_FINISH;
          evt_corr <= is_context && context_corrected;
          evt_uncorr <= is_context && context_uncorrectable;
          evt_parity <= !is_context && list_error;
        end

        STATE_FINISH: begin
          state <= STATE_IDLE;
          engine_idle <= 1'b1;
          tcpl_toggle <= !tcpl_toggle;
          tcpl_tag <= request_tag;
          twake_core <= 1'b0;
          twake_repl <= 1'b0;
          twake_bank <= 4'd0;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // request payload
  always @(posedge clk) begin
    if (accept) begin
      request_write <= treq_write;
      request_table <= treq_table;
      request_index <= treq_index;
      request_data <= treq_data[119:0];
      request_inject <= treq_write ? treq_inject : 16'd0;
      request_tag <= treq_tag;
    end
  end

  // write words
  // A list word's low 31 bits equal the context word's (request_data[30:0]
  // under the same flip mask), so one register holds them for both. Two
  // registers would be merged by synthesis, and one of them would then have
  // no partner in the netlist.
  always @(posedge clk) begin
    if (state == STATE_PREPARE)
      write_word <= {list_high ^ list_flip[63:31], context_code ^ context_flip};
  end

  assign tctx_wdata = write_word[38:0];
  assign trepl_wdata = {write_word[71:39], write_word[30:0]};

  // read results
  always @(posedge clk) begin
    if (accept) begin
      tcpl_status <= 2'd0;
      tcpl_data <= 128'd0;
    end
    if ((state == STATE_CONTEXT) && tctx_done)
      response_word <= {25'd0, tctx_rdata};
    if ((state == STATE_RESPONSE) && !is_fdb && list_answer)
      response_word <= trepl_rsp_data;
    if ((state == STATE_RESPONSE) && is_fdb && fdb_answer && !request_write) begin
      tcpl_status <= tfdb_rsp_status;
      tcpl_data <= {8'd0, tfdb_rsp_data};
    end
    if ((state == STATE_CHECK) && is_context) begin
      tcpl_status <= context_uncorrectable ? 2'd2 : {1'b0, context_corrected};
      tcpl_data <= {96'd0, context_read};
    end
    if ((state == STATE_CHECK) && !is_context) begin
      tcpl_status <= list_error ? 2'd2 : 2'd0;
      tcpl_data <= list_read;
    end
  end

  // every request that reaches the engine is carried out
  assign tcpl_error = 1'b0;
  assign tctx_write = request_write;
  assign tctx_index = request_index[10:0];
  assign tfdb_write = request_write;
  assign tfdb_bank = request_index[11:10];
  assign tfdb_set = request_index[9:2];
  assign tfdb_way = request_index[1:0];
  assign tfdb_tag = {2'b00, request_tag};
  assign tfdb_data = request_data[119:0];
  assign tfdb_inject = request_inject;
  assign trepl_write = request_write;
  assign trepl_node = is_node;
  assign trepl_index = is_node ? request_index[9:0] : {2'b00, request_index[7:0]};
  assign trepl_tag = request_tag;

endmodule
