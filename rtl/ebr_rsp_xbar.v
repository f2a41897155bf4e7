module ebr_rsp_xbar (
  input clk,
  input rst_n,

  input [3:0] rsp_valid,
  input [3:0] rsp_table,
  input [19:0] rsp_tag,
  input [3:0] rsp_hit,
  input [7:0] rsp_status,
  input [479:0] rsp_data,

  output reg [3:0] result_valid,
  output reg [19:0] result_tag,
  output reg [3:0] result_hit,
  output reg [43:0] result_session,

  output reg tfdb_rsp_valid,
  output reg [4:0] tfdb_rsp_tag,
  output reg [1:0] tfdb_rsp_status,
  output reg [119:0] tfdb_rsp_data,

  output busy
);
  wire [3:0] lookup;
  wire [3:0] table_done;
  wire [4:0] table_tag;
  wire [1:0] table_status;
  wire [119:0] table_data;

  assign lookup = rsp_valid & ~rsp_table;
  assign table_done = rsp_valid & rsp_table;

  // lookup results, one register per bank
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      always @(posedge clk) begin
        if (!rst_n)
          result_valid[b] <= 1'b0;
        else
          result_valid[b] <= lookup[b];
      end

      always @(posedge clk) begin
        if (lookup[b]) begin
          result_tag[5*b+4:5*b] <= rsp_tag[5*b+4:5*b];
          result_hit[b] <= rsp_hit[b];
          result_session[11*b+10:11*b] <= rsp_data[120*b+10:120*b];
        end
      end
    end
  endgenerate

  // table completion, at most one bank at a time
  assign table_tag = ({5{table_done[0]}} & rsp_tag[4:0]) | ({5{table_done[1]}} & rsp_tag[9:5]) | ({5{table_done[2]}} & rsp_tag[14:10]) | ({5{table_done[3]}} & rsp_tag[19:15]);
  assign table_status = ({2{table_done[0]}} & rsp_status[1:0]) | ({2{table_done[1]}} & rsp_status[3:2]) | ({2{table_done[2]}} & rsp_status[5:4]) | ({2{table_done[3]}} & rsp_status[7:6]);
  assign table_data = ({120{table_done[0]}} & rsp_data[119:0]) | ({120{table_done[1]}} & rsp_data[239:120]) | ({120{table_done[2]}} & rsp_data[359:240]) | ({120{table_done[3]}} & rsp_data[479:360]);

  always @(posedge clk) begin
    if (!rst_n)
      tfdb_rsp_valid <= 1'b0;
    else
      tfdb_rsp_valid <= |table_done;
  end

  always @(posedge clk) begin
    if (|table_done) begin
      tfdb_rsp_tag <= table_tag;
      tfdb_rsp_status <= table_status;
      tfdb_rsp_data <= table_data;
    end
  end

  assign busy = (|result_valid) | tfdb_rsp_valid;
endmodule
