module ebr_age_timer (
  input clk,
  input rst_n,
  input aging_enable,
  input [31:0] age_period,
  output reg age_tick
);

  reg [31:0] remaining;

  wire running = aging_enable && (age_period != 32'd0);
  wire last_cycle = (remaining[31:1] == 31'd0);

  always @(posedge clk) begin
    if (!rst_n || !running) begin
      remaining <= age_period;
      age_tick <= 1'b0;
    end else if (last_cycle) begin
      remaining <= age_period;
      age_tick <= 1'b1;
    end else begin
      remaining <= remaining - 32'd1;
      age_tick <= 1'b0;
    end
  end

endmodule
