module ebr_repl_table (
  input             clk,
  input             rst_n,

  input             tbl_valid,
  input             tbl_write,
  input             tbl_node,
  input      [9:0]  tbl_index,
  input      [2:0]  tbl_tag,
  input      [63:0] tbl_wdata,
  output reg        tbl_rsp_valid,
  output reg [2:0]  tbl_rsp_tag,
  output reg [63:0] tbl_rsp_data,

  output            head_access,
  output            node_access,
  output            write,
  output     [9:0]  index,
  output     [63:0] write_data,
  input      [31:0] head_word,
  input      [63:0] node_word,

  output            busy
);

  reg        request_valid;
  reg        request_write;
  reg        request_node;
  reg [9:0]  request_index;
  reg [2:0]  request_tag;
  reg [63:0] request_wdata;

  reg        answer_valid;
  reg        answer_read;
  reg        answer_node;
  reg [2:0]  answer_tag;

  // port registers
  always @(posedge clk) begin
    request_valid <= tbl_valid;
    request_write <= tbl_write;
    request_node <= tbl_node;
    request_index <= tbl_index;
    request_tag <= tbl_tag;
    request_wdata <= tbl_wdata;
  end

  // the request owns its SRAM in the cycle after the port, so every request is answered three cycles after tbl_valid
  assign head_access = request_valid & ~request_node;
  assign node_access = request_valid & request_node;
  assign write = request_write;
  assign index = request_index;
  assign write_data = request_wdata;

  always @(posedge clk) begin
    answer_read <= ~request_write;
    answer_node <= request_node;
    answer_tag <= request_tag;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      tbl_rsp_valid <= 1'b0;
      tbl_rsp_tag <= 3'd0;
      tbl_rsp_data <= 64'd0;
    end else begin
      answer_valid <= request_valid;
      tbl_rsp_valid <= answer_valid;
      if (answer_valid)
        tbl_rsp_tag <= answer_tag;
      if (answer_valid & answer_read & answer_node)
        tbl_rsp_data <= node_word;
      else if (answer_valid & answer_read)
        tbl_rsp_data <= {32'd0, head_word};
    end
  end

  assign busy = request_valid | answer_valid;

endmodule
