module ebr_secded39_dec (
  input [38:0] code,
  output [31:0] data,
  output corrected,
  output uncorrectable
);
  // same masks as ebr_secded39_enc
  localparam [31:0] MASK0 = 32'h00001fff;
  localparam [31:0] MASK1 = 32'h007fe00f;
  localparam [31:0] MASK2 = 32'h1f81e0f0;
  localparam [31:0] MASK3 = 32'h638e2311;
  localparam [31:0] MASK4 = 32'hacb24d22;
  localparam [31:0] MASK5 = 32'hd5549644;
  localparam [31:0] MASK6 = 32'hfa691888;

  wire [6:0] syndrome;
  wire [31:0] flip;
  wire [2:0] weight;
  wire unused_column;

  // syndrome
  assign syndrome[0] = code[32] ^ (^(code[31:0] & MASK0));
  assign syndrome[1] = code[33] ^ (^(code[31:0] & MASK1));
  assign syndrome[2] = code[34] ^ (^(code[31:0] & MASK2));
  assign syndrome[3] = code[35] ^ (^(code[31:0] & MASK3));
  assign syndrome[4] = code[36] ^ (^(code[31:0] & MASK4));
  assign syndrome[5] = code[37] ^ (^(code[31:0] & MASK5));
  assign syndrome[6] = code[38] ^ (^(code[31:0] & MASK6));

  // data bit correction
  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_flip
      assign flip[i] = syndrome == {MASK6[i], MASK5[i], MASK4[i], MASK3[i], MASK2[i], MASK1[i], MASK0[i]};
    end
  endgenerate

  assign data = code[31:0] ^ flip;

  // error class from the syndrome weight
  // a weight-3 syndrome outside the 32 data columns is one of the three
  // patterns left out of the code, and counts as uncorrectable
  assign weight = {2'b0, syndrome[0]} + {2'b0, syndrome[1]} + {2'b0, syndrome[2]} + {2'b0, syndrome[3]} + {2'b0, syndrome[4]} + {2'b0, syndrome[5]} + {2'b0, syndrome[6]};
  assign unused_column = (syndrome == 7'h07) | (syndrome == 7'h38) | (syndrome == 7'h49);
  assign corrected = (weight == 3'd1) | ((weight == 3'd3) & !unused_column);
  assign uncorrectable = (weight != 3'd0) & !corrected;
endmodule
