module ebr_regs_response_buffer #(
  parameter WIDTH = 2
) (
  input clk,
  input rst_n,
  input push,
  input [WIDTH-1:0] push_data,
  output space,
  input ready,
  output reg valid,
  output reg [WIDTH-1:0] data
);

  reg spare_valid;
  reg [WIDTH-1:0] spare_data;

  // The ready input only enables the output register and the spare flag, so
  // its path from the pin stays short. The producer pushes only while the
  // spare entry is free.
  wire load = ready | !valid;

  assign space = !spare_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      data <= {WIDTH{1'b0}};
      spare_valid <= 1'b0;
      spare_data <= {WIDTH{1'b0}};
    end else if (load) begin
      valid <= spare_valid | push;
      data <= spare_valid ? spare_data : push_data;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
      spare_data <= push_data;
    end
  end

endmodule
