module ebr_bank_queue #(
  parameter WIDTH = 153,
  parameter DEPTH = 8
) (
  input              clk,
  input              rst_n,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output             head_valid,
  output [WIDTH-1:0] head_data,
  output             empty
);

  localparam POINTER_BITS = $clog2(DEPTH);

  reg [WIDTH-1:0] entry [0:DEPTH-1];
  reg [POINTER_BITS-1:0] read_pointer;
  reg [POINTER_BITS-1:0] write_pointer;
  reg [POINTER_BITS:0] count;

  wire stored;

  assign stored = count != 0;

  // an empty queue hands the input register straight to the arbiter
  assign head_valid = stored | push;
  assign head_data = stored ? entry[read_pointer] : push_data;
  assign empty = ~stored;

  // Every request is written, even one taken straight from the input
  // register, so that the wide write enable never waits for the arbiter.
  always @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= {POINTER_BITS{1'b0}};
      write_pointer <= {POINTER_BITS{1'b0}};
      count <= {(POINTER_BITS + 1){1'b0}};
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push & ~pop)
        count <= count + 1'b1;
      else if (~push & pop)
        count <= count - 1'b1;
    end
  end

endmodule
