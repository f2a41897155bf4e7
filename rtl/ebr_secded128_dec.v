module ebr_secded128_dec (
  input  [127:0] word,
  output [119:0] flip,
  output         corrected,
  output         uncorrectable
);

  localparam [119:0] ROW0 = 120'h69969669966969972cd2d32da65cb7;
  localparam [119:0] ROW1 = 120'haaaaaaaaaaaaaaab55555556aaad5b;
  localparam [119:0] ROW2 = 120'hcccccccccccccccd9999999b33366d;
  localparam [119:0] ROW3 = 120'hf0f0f0f0f0f0f0f1e1e1e1e3c3c78e;
  localparam [119:0] ROW4 = 120'hff00ff00ff00ff01fe01fe03fc07f0;
  localparam [119:0] ROW5 = 120'hffff0000ffff0001fffe0003fff800;
  localparam [119:0] ROW6 = 120'hffffffff00000001fffffffc000000;
  localparam [119:0] ROW7 = 120'hfffffffffffffffe00000000000000;

  wire [7:0] expected;
  wire [7:0] syndrome;

  ebr_secded128_enc u_enc (
    .data  (word[119:0]),
    .check (expected)
  );

  assign syndrome = expected ^ word[127:120];

  // every odd syndrome names exactly one bit, because all 128 odd-weight bytes are columns
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 120; bit_index = bit_index + 1) begin : g_flip
      assign flip[bit_index] = syndrome == {ROW7[bit_index], ROW6[bit_index], ROW5[bit_index], ROW4[bit_index], ROW3[bit_index], ROW2[bit_index], ROW1[bit_index], ROW0[bit_index]};
    end
  endgenerate

  assign corrected = ^syndrome;
  assign uncorrectable = (syndrome != 8'd0) & ~(^syndrome);

endmodule
