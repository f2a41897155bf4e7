module ebr_fdb_hash (
  input [67:0] key,
  output [9:0] hash
);
  wire [69:0] padded;
  wire [9:0] chunk0;
  wire [9:0] chunk1;
  wire [9:0] chunk2;
  wire [9:0] chunk3;
  wire [9:0] chunk4;
  wire [9:0] chunk5;
  wire [9:0] chunk6;

  assign padded = {2'b00, key};

  // chunk i rotated left by i
  assign chunk0 = padded[9:0];
  assign chunk1 = {padded[18:10], padded[19]};
  assign chunk2 = {padded[27:20], padded[29:28]};
  assign chunk3 = {padded[36:30], padded[39:37]};
  assign chunk4 = {padded[45:40], padded[49:46]};
  assign chunk5 = {padded[54:50], padded[59:55]};
  assign chunk6 = {padded[63:60], padded[69:64]};

  assign hash = chunk0 ^ chunk1 ^ chunk2 ^ chunk3 ^ chunk4 ^ chunk5 ^ chunk6;
endmodule
