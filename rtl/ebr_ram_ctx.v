module ebr_ram_ctx (
  input clk,
  input rst_n,

  input read,
  input [10:0] read_index,
  output [38:0] read_data,

  input table_valid,
  input table_write,
  input [10:0] table_index,
  input [38:0] table_wdata,
  input hold_write,
  output reg table_done,
  output [38:0] table_rdata,
  output write_waiting
);
  wire table_grant;
  wire ce;
  wire [10:0] address;
  wire [38:0] rd_out;

  // classifier first, it reads at most every second cycle
  // a table write also waits until no accepted header is left without its
  // context read, so that earlier headers use the old word
  assign table_grant = table_valid & !table_done & !read & !(table_write & hold_write);
  assign write_waiting = table_valid & table_write & !table_done;

  always @(posedge clk) begin
    if (!rst_n)
      table_done <= 1'b0;
    else
      table_done <= table_grant;
  end

  assign ce = read | table_grant;
  assign address = read ? read_index : table_index;

  fakeram7_2048x39 u_ram (
    .rd_out(rd_out),
    .addr_in(address),
    .we_in(table_grant & table_write),
    .wd_in(table_wdata),
    .clk(clk),
    .ce_in(ce)
  );

  assign read_data = rd_out;
  assign table_rdata = rd_out;
endmodule
