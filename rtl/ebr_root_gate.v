module ebr_root_gate #(
  parameter IDLE_CYCLES = 16
) (
  input clk,
  input rst_n,
  input hold_open,
  input test_mode,
  input wake,
  input busy,
  output gclk,
  output open
);

  localparam COUNT_WIDTH = $clog2(IDLE_CYCLES + 1);
  localparam [COUNT_WIDTH-1:0] COUNT_START = IDLE_CYCLES - 1;

  wire keep_open = wake | busy | hold_open | !rst_n;

  reg [COUNT_WIDTH-1:0] idle_count;
  reg relay;

  // idle countdown
  always @(posedge clk) begin
    if (keep_open)
      idle_count <= COUNT_START;
    else if (idle_count != 0)
      idle_count <= idle_count - 1'b1;
  end

  // The enable is registered next to the gate so that the long wire from the
  // requesters ends on an ordinary leaf flop, not on the gate's early clock.
  always @(posedge clk) begin
    relay <= keep_open | (idle_count != 0);
  end

  assign open = relay;

  ebr_clock_gate u_gate (
    .clk(clk),
    .enable(relay),
    .test_mode(test_mode),
    .gclk(gclk)
  );

endmodule
