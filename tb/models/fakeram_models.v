// simulation models of the ASAP7 fakeram macros used by the bridge
// a write stores the word (the kit model ORs it into the old one), a read
// returns the old word one cycle later, and the output flips in every cycle
// after ce_in was low, so that logic using an unread output is caught

module ebr_fakeram_model #(
  parameter BITS = 32,
  parameter WORD_DEPTH = 256,
  parameter ADDR_WIDTH = 8
) (
  output reg [BITS-1:0] rd_out,
  input [ADDR_WIDTH-1:0] addr_in,
  input we_in,
  input [BITS-1:0] wd_in,
  input clk,
  input ce_in
);
  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= ~rd_out;
    end
  end
endmodule

module fakeram7_2048x39 (output [38:0] rd_out, input [10:0] addr_in, input we_in, input [38:0] wd_in, input clk, input ce_in);
  ebr_fakeram_model #(.BITS(39), .WORD_DEPTH(2048), .ADDR_WIDTH(11)) u_model (.*);
endmodule

module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
  ebr_fakeram_model #(.BITS(128), .WORD_DEPTH(256), .ADDR_WIDTH(8)) u_model (.*);
endmodule

module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in);
  ebr_fakeram_model #(.BITS(32), .WORD_DEPTH(256), .ADDR_WIDTH(8)) u_model (.*);
endmodule

module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
  ebr_fakeram_model #(.BITS(64), .WORD_DEPTH(256), .ADDR_WIDTH(8)) u_model (.*);
endmodule
