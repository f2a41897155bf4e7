module ebr_egress (
  input clk,
  input rst_n,

  input in_valid,
  input [63:0] in_data,
  output room,

  output reg egr_valid,
  input egr_ready,
  output reg [63:0] egr_data
);
  reg spare_valid;
  reg [63:0] spare_data;

  wire advance;

  // egr_ready drives enables only
  assign advance = !egr_valid | egr_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (advance)
        egr_valid <= spare_valid | in_valid;
      if (advance)
        spare_valid <= 1'b0;
      else if (in_valid)
        spare_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (advance && (spare_valid || in_valid))
      egr_data <= spare_valid ? spare_data : in_data;
  end

  always @(posedge clk) begin
    if (!advance && in_valid)
      spare_data <= in_data;
  end

  // offer only while the spare is free
  assign room = !spare_valid;
endmodule
