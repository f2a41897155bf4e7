module ebr_secded128_enc (
  input  [119:0] data,
  output [7:0]   check
);

  // hsiao columns: every odd-weight byte of weight 3, 5 or 7, in rising order
  localparam [119:0] ROW0 = 120'h69969669966969972cd2d32da65cb7;
  localparam [119:0] ROW1 = 120'haaaaaaaaaaaaaaab55555556aaad5b;
  localparam [119:0] ROW2 = 120'hcccccccccccccccd9999999b33366d;
  localparam [119:0] ROW3 = 120'hf0f0f0f0f0f0f0f1e1e1e1e3c3c78e;
  localparam [119:0] ROW4 = 120'hff00ff00ff00ff01fe01fe03fc07f0;
  localparam [119:0] ROW5 = 120'hffff0000ffff0001fffe0003fff800;
  localparam [119:0] ROW6 = 120'hffffffff00000001fffffffc000000;
  localparam [119:0] ROW7 = 120'hfffffffffffffffe00000000000000;

  assign check[0] = ^(data & ROW0);
  assign check[1] = ^(data & ROW1);
  assign check[2] = ^(data & ROW2);
  assign check[3] = ^(data & ROW3);
  assign check[4] = ^(data & ROW4);
  assign check[5] = ^(data & ROW5);
  assign check[6] = ^(data & ROW6);
  assign check[7] = ^(data & ROW7);

endmodule
