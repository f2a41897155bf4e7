module ebr_ingress (
  input clk,
  input rst_n,

  input ing_valid,
  output reg ing_ready,
  input [191:0] ing_data,

  input enable,
  input core_ready,
  input tag_free,
  input hold_accept,
  input start_allowed,

  output start,
  output [10:0] start_session,
  output unstarted,
  output pending,
  output accepted,

  output hdr_valid,
  output [10:0] hdr_session,
  output [47:0] hdr_dmac,
  output [47:0] hdr_smac,
  output hdr_outer_present,
  output [11:0] hdr_outer_vid,
  output hdr_inner_present,
  output [11:0] hdr_inner_vid,
  output [31:0] hdr_handle
);
  localparam WIDTH = 165;

  // port flops, no logic in front
  reg in_valid;
  reg [WIDTH-1:0] in_header;

  reg ready_seen;
  reg [2*WIDTH-1:0] skid;
  reg write_pointer;
  reg read_pointer;
  reg [1:0] count;
  reg started;
  reg [5:0] tag_credits;

  wire [WIDTH-1:0] head;
  wire [1:0] count_next;
  wire [5:0] tag_credits_next;
  wire room;
  wire credit_left;

  // fields kept: session, both MACs, tag presence and VID, packet handle
  always @(posedge clk) begin
    in_valid <= ing_valid;
    in_header <= {ing_data[172:141], ing_data[140], ing_data[135:124], ing_data[123], ing_data[118:107], ing_data[106:59], ing_data[58:11], ing_data[10:0]};
  end

  // handshake seen one cycle late
  assign accepted = in_valid & ready_seen;

  // skid buffer
  always @(posedge clk) begin
    if (accepted && !write_pointer)
      skid[WIDTH-1:0] <= in_header;
    if (accepted && write_pointer)
      skid[2*WIDTH-1:WIDTH] <= in_header;
  end

  assign head = read_pointer ? skid[2*WIDTH-1:WIDTH] : skid[WIDTH-1:0];

  // a header starts (context address at the SRAM) the cycle after it arrives,
  // straight from the port flops when the buffer is empty, and leaves the
  // buffer for the classifier one cycle later together with the read data
  assign start = !started & ((count != 2'd0) | accepted) & start_allowed;
  assign start_session = (count != 2'd0) ? head[10:0] : in_header[10:0];
  assign hdr_valid = started;

  assign count_next = count + {1'b0, accepted} - {1'b0, started};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      started <= 1'b0;
    end else begin
      if (accepted)
        write_pointer <= !write_pointer;
      if (started)
        read_pointer <= !read_pointer;
      count <= count_next;
      started <= start;
    end
  end

  // unpromised reorder tags
  assign tag_credits_next = tag_credits - {5'd0, accepted} + {5'd0, tag_free};

  always @(posedge clk) begin
    if (!rst_n)
      tag_credits <= 6'd32;
    else
      tag_credits <= tag_credits_next;
  end

  // ready for the next cycle
  // a header may still arrive in this cycle (ready high now) and in the next
  // one, and neither is known before it is in the port flops, so both need a
  // buffer entry and a tag
  assign room = ({1'b0, count_next} + {2'b0, ing_ready}) <= 3'd1;
  assign credit_left = tag_credits_next > {5'd0, ing_ready};

  always @(posedge clk) begin
    if (!rst_n) begin
      ing_ready <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      ing_ready <= enable & core_ready & !hold_accept & room & credit_left;
      ready_seen <= ing_ready;
    end
  end

  assign unstarted = count_next != 2'd0;
  assign pending = (count != 2'd0) | accepted;

  assign hdr_session = head[10:0];
  assign hdr_dmac = head[58:11];
  assign hdr_smac = head[106:59];
  assign hdr_outer_vid = head[118:107];
  assign hdr_outer_present = head[119];
  assign hdr_inner_vid = head[131:120];
  assign hdr_inner_present = head[132];
  assign hdr_handle = head[164:133];
endmodule
