module ebr_secded39_enc (
  input [31:0] data,
  output [38:0] code
);
  // hsiao code, 32 of the 35 weight-3 columns
  localparam [31:0] MASK0 = 32'h00001fff;
  localparam [31:0] MASK1 = 32'h007fe00f;
  localparam [31:0] MASK2 = 32'h1f81e0f0;
  localparam [31:0] MASK3 = 32'h638e2311;
  localparam [31:0] MASK4 = 32'hacb24d22;
  localparam [31:0] MASK5 = 32'hd5549644;
  localparam [31:0] MASK6 = 32'hfa691888;

  wire [6:0] check;

  assign check[0] = ^(data & MASK0);
  assign check[1] = ^(data & MASK1);
  assign check[2] = ^(data & MASK2);
  assign check[3] = ^(data & MASK3);
  assign check[4] = ^(data & MASK4);
  assign check[5] = ^(data & MASK5);
  assign check[6] = ^(data & MASK6);

  assign code = {check, data};
endmodule
