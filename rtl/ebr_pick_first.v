module ebr_pick_first #(
  parameter WIDTH = 32
) (
  input [WIDTH-1:0] request,
  output [WIDTH-1:0] pick,
  output any
);
  localparam LEVELS = $clog2(WIDTH);

  // log-depth prefix OR of request[i:0]
  wire [WIDTH-1:0] prefix [0:LEVELS];

  assign prefix[0] = request;

  genvar level;
  genvar i;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
        if (i >= (1 << level)) begin : g_or
          assign prefix[level + 1][i] = prefix[level][i] | prefix[level][i - (1 << level)];
        end else begin : g_copy
          assign prefix[level + 1][i] = prefix[level][i];
        end
      end
    end
  endgenerate

  assign pick = request & ~{prefix[LEVELS][WIDTH-2:0], 1'b0};
  assign any = prefix[LEVELS][WIDTH-1];
endmodule
