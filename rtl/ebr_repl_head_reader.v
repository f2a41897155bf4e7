module ebr_repl_head_reader (
  input             clk,
  input             rst_n,

  input             flood_valid,
  input      [7:0]  flood_ni,
  input      [10:0] flood_source,
  input      [4:0]  flood_tag,
  output            flood_pop,

  input             table_head,
  input             table_write,
  input      [7:0]  table_index,
  input      [31:0] table_write_data,

  output            ram_ce,
  output            ram_we,
  output     [7:0]  ram_addr,
  output     [31:0] ram_wdata,
  input      [31:0] ram_rdata,

  output            walk_valid,
  output     [9:0]  walk_first,
  output     [10:0] walk_remaining,
  output            walk_more,
  output            walk_good,
  output            walk_error,
  output     [4:0]  walk_tag,
  output     [10:0] walk_source,
  input             walk_take,

  output            busy
);

  reg        pending;
  reg [4:0]  pending_tag;
  reg [10:0] pending_source;

  reg [9:0]  entry_first [0:3];
  reg [10:0] entry_remaining [0:3];
  reg [3:0]  entry_more;
  reg [3:0]  entry_good;
  reg [3:0]  entry_error;
  reg [4:0]  entry_tag [0:3];
  reg [10:0] entry_source [0:3];
  reg [1:0]  read_pointer;
  reg [1:0]  write_pointer;
  reg [2:0]  count;

  wire        space;
  wire        issue;
  wire        parity_error;
  wire [10:0] node_count;
  wire        list_valid;

  // head read, one cycle ahead of the buffer
  // a table request takes the SRAM in its cycle, so a flood whose head is already read walks the old list
  assign space = (count < 3'd3) | ((count == 3'd3) & ~pending);
  assign issue = flood_valid & space & ~table_head;
  assign flood_pop = issue;

  assign ram_ce = issue | table_head;
  assign ram_we = table_head & table_write;
  assign ram_addr = table_head ? table_index : flood_ni;
  assign ram_wdata = table_write_data;

  always @(posedge clk) begin
    pending_tag <= flood_tag;
    pending_source <= flood_source;
  end

  // head word check
  assign parity_error = ^ram_rdata;
  assign node_count = ram_rdata[20:10];
  assign list_valid = ram_rdata[21] & (node_count != 11'd0);

  always @(posedge clk) begin
    if (pending) begin
      entry_first[write_pointer] <= ram_rdata[9:0];
      entry_remaining[write_pointer] <= node_count - 11'd1;
      entry_tag[write_pointer] <= pending_tag;
      entry_source[write_pointer] <= pending_source;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
      entry_more <= 4'd0;
      entry_good <= 4'd0;
      entry_error <= 4'd0;
    end else begin
      pending <= issue;
      if (pending) begin
        entry_more[write_pointer] <= node_count > 11'd1;
        entry_good[write_pointer] <= ~parity_error & list_valid;
        entry_error[write_pointer] <= parity_error;
        write_pointer <= write_pointer + 2'd1;
      end
      if (walk_take)
        read_pointer <= read_pointer + 2'd1;
      if (pending & ~walk_take)
        count <= count + 3'd1;
      else if (~pending & walk_take)
        count <= count - 3'd1;
    end
  end

  // buffer head for the walker
  assign walk_valid = count != 3'd0;
  assign walk_first = entry_first[read_pointer];
  assign walk_remaining = entry_remaining[read_pointer];
  assign walk_more = entry_more[read_pointer];
  assign walk_good = entry_good[read_pointer];
  assign walk_error = entry_error[read_pointer];
  assign walk_tag = entry_tag[read_pointer];
  assign walk_source = entry_source[read_pointer];

  assign busy = pending | walk_valid;

endmodule
