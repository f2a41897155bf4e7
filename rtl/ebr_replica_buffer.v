module ebr_replica_buffer (
  input clk,
  input rst_n,

  input rep_valid,
  input [4:0] rep_tag,
  input [10:0] rep_session,
  input rep_last,
  input rep_drop,
  output reg rep_credit,

  output reg head_valid,
  output reg [31:0] head_onehot,
  output [10:0] head_session,
  output head_last,
  output head_drop,
  input pop,

  output busy
);
  // port register
  reg in_valid;
  reg [17:0] in_replica;

  reg [8*18-1:0] entry;
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [3:0] count;
  reg [12:0] head;
  reg [17:0] entry_head;

  wire head_free;
  wire take_entry;
  wire bypass;
  wire [17:0] next_head;

  integer i;
  integer j;

  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= rep_valid;
  end

  always @(posedge clk) begin
    if (rep_valid)
      in_replica <= {rep_drop, rep_last, rep_session, rep_tag};
  end

  // the head is a register with its tag decoded, so that the egress choice
  // in the reorder stage starts from flops
  assign head_free = !head_valid | pop;
  assign take_entry = head_free & (count != 4'd0);
  assign bypass = head_free & (count == 4'd0) & in_valid;

  always @(*) begin
    entry_head = 18'd0;
    for (i = 0; i < 8; i = i + 1)
      if (read_pointer == i[2:0])
        entry_head = entry[18*i +: 18];
  end

  assign next_head = take_entry ? entry_head : in_replica;

  always @(posedge clk) begin
    for (j = 0; j < 8; j = j + 1)
      if (in_valid && !bypass && (write_pointer == j[2:0]))
        entry[18*j +: 18] <= in_replica;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      head_valid <= 1'b0;
      rep_credit <= 1'b0;
    end else begin
      if (in_valid && !bypass)
        write_pointer <= write_pointer + 3'd1;
      if (take_entry)
        read_pointer <= read_pointer + 3'd1;
      count <= count + {3'd0, in_valid & !bypass} - {3'd0, take_entry};
      if (head_free)
        head_valid <= take_entry | bypass;
      rep_credit <= pop;
    end
  end

  always @(posedge clk) begin
    if (take_entry || bypass) begin
      head <= next_head[17:5];
      head_onehot <= 32'd1 << next_head[4:0];
    end
  end

  assign head_session = head[10:0];
  assign head_last = head[11];
  assign head_drop = head[12];

  assign busy = in_valid | head_valid | (count != 4'd0) | rep_credit;
endmodule
