module ebr_repl_flood_queue (
  input             clk,
  input             rst_n,

  input             flood_valid,
  input      [7:0]  flood_ni,
  input      [10:0] flood_src,
  input      [4:0]  flood_tag,
  output reg        flood_credit,

  output            head_valid,
  output     [7:0]  head_ni,
  output     [10:0] head_source,
  output     [4:0]  head_tag,
  input             pop,

  output            busy
);

  reg        input_valid;
  reg [7:0]  input_ni;
  reg [10:0] input_source;
  reg [4:0]  input_tag;

  reg [7:0]  entry_ni [0:7];
  reg [10:0] entry_source [0:7];
  reg [4:0]  entry_tag [0:7];
  reg [2:0]  read_pointer;
  reg [2:0]  write_pointer;
  reg [3:0]  count;

  wire taken;

  // port registers
  // no reset in front of them, and the top holds flood_valid low while this partition is in reset
  always @(posedge clk) begin
    input_valid <= flood_valid;
    input_ni <= flood_ni;
    input_source <= flood_src;
    input_tag <= flood_tag;
  end

  // queue
  assign head_valid = count != 4'd0;
  assign head_ni = entry_ni[read_pointer];
  assign head_source = entry_source[read_pointer];
  assign head_tag = entry_tag[read_pointer];
  assign taken = pop & head_valid;

  always @(posedge clk) begin
    if (input_valid) begin
      entry_ni[write_pointer] <= input_ni;
      entry_source[write_pointer] <= input_source;
      entry_tag[write_pointer] <= input_tag;
    end
  end

  // the top holds one credit per entry, so a full queue never sees a push
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
      flood_credit <= 1'b0;
    end else begin
      if (input_valid)
        write_pointer <= write_pointer + 3'd1;
      if (taken)
        read_pointer <= read_pointer + 3'd1;
      if (input_valid & ~taken)
        count <= count + 4'd1;
      else if (~input_valid & taken)
        count <= count - 4'd1;
      flood_credit <= taken;
    end
  end

  assign busy = input_valid | head_valid;

endmodule
