module ebr_req_xbar (
  input clk,
  input rst_n,

  input lookup_valid,
  input [1:0] lookup_bank,
  input [7:0] lookup_set,
  input [67:0] lookup_key,
  input [4:0] lookup_tag,
  input learn_valid,
  input [1:0] learn_bank,
  input [7:0] learn_set,
  input [67:0] learn_key,
  input [10:0] learn_session,
  output [2:0] queue_free,

  input tfdb_valid,
  input tfdb_write,
  input [1:0] tfdb_bank,
  input [7:0] tfdb_set,
  input [1:0] tfdb_way,
  input [4:0] tfdb_tag,
  input [119:0] tfdb_data,
  input [15:0] tfdb_inject,
  output tfdb_ready,

  output reg [3:0] req_valid,
  output reg [7:0] req_kind,
  output reg [31:0] req_set,
  output reg [7:0] req_way,
  output reg [19:0] req_tag,
  output reg [479:0] req_data,
  output reg [63:0] req_inject,
  input [3:0] req_credit,

  output [3:0] wake,
  output [3:0] credits_home,
  output busy
);
  localparam DEPTH = 6;
  localparam WIDTH = 88;

  // queue entry: learn flag, set, key, and the tag of a lookup or session of a learn
  // entries shift towards entry 0, so that the head is a register
  reg [WIDTH-1:0] entry [0:DEPTH-1];
  reg [1:0] entry_bank [0:DEPTH-1];
  reg [DEPTH-1:0] entry_valid;
  reg [2:0] count;

  reg table_seen;
  reg [2:0] barrier;

  // the table request, held here from the cycle it is first seen
  reg table_write;
  reg [1:0] table_bank;
  reg [7:0] table_set;
  reg [1:0] table_way;
  reg [4:0] table_tag;
  reg [119:0] table_data;
  reg [15:0] table_inject;

  reg [3:0] credit_in;
  reg [3:0] credit [0:3];
  reg [3:0] credit_ok;

  wire [WIDTH-1:0] lookup_entry;
  wire [WIDTH-1:0] learn_entry;
  wire [WIDTH-1:0] first_entry;
  wire [1:0] first_bank;
  wire write_first;
  wire write_second;
  wire [2:0] base;
  wire [2:0] count_next;

  wire [WIDTH-1:0] head;
  wire [1:0] head_bank;
  wire head_learn;
  wire [7:0] head_set;
  wire [67:0] head_key;
  wire [10:0] head_extra;
  wire head_valid;
  wire table_ready;
  wire table_go;
  wire head_go;
  wire pop;
  wire [3:0] send;

  wire [1:0] head_kind;
  wire [4:0] head_tag;
  wire [119:0] head_data;

  // queue write, lookup ahead of learn
  assign lookup_entry = {1'b0, lookup_set, lookup_key, 6'd0, lookup_tag};
  assign learn_entry = {1'b1, learn_set, learn_key, learn_session};
  assign first_entry = lookup_valid ? lookup_entry : learn_entry;
  assign first_bank = lookup_valid ? lookup_bank : learn_bank;
  assign write_first = lookup_valid | learn_valid;
  assign write_second = lookup_valid & learn_valid;

  assign base = count - {2'd0, pop};
  assign count_next = base + {2'd0, write_first} + {2'd0, write_second};

  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
      wire take_first;
      wire take_second;
      wire [WIDTH-1:0] shifted;
      wire [1:0] shifted_bank;
      wire shifted_valid;

      assign take_first = write_first & (base == k);
      assign take_second = write_second & (base + 3'd1 == k);

      if (k < DEPTH - 1) begin : g_next
        assign shifted = entry[k + 1];
        assign shifted_bank = entry_bank[k + 1];
        assign shifted_valid = entry_valid[k + 1];
      end else begin : g_last
        assign shifted = entry[k];
        assign shifted_bank = entry_bank[k];
        assign shifted_valid = 1'b0;
      end

      always @(posedge clk) begin
        if (take_first) begin
          entry[k] <= first_entry;
          entry_bank[k] <= first_bank;
        end else if (take_second) begin
          entry[k] <= learn_entry;
          entry_bank[k] <= learn_bank;
        end else if (pop) begin
          entry[k] <= shifted;
          entry_bank[k] <= shifted_bank;
        end
      end

      always @(posedge clk) begin
        if (!rst_n)
          entry_valid[k] <= 1'b0;
        else if (take_first || take_second)
          entry_valid[k] <= 1'b1;
        else if (pop)
          entry_valid[k] <= shifted_valid;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      count <= 3'd0;
    else
      count <= count_next;
  end

  assign queue_free = 3'd6 - count;

  // queue head
  assign head = entry[0];
  assign head_bank = entry_bank[0];
  assign head_learn = head[87];
  assign head_set = head[86:79];
  assign head_key = head[78:11];
  assign head_extra = head[10:0];
  assign head_valid = entry_valid[0];

  // a table request first waits until the queue entries that were there when
  // it arrived have left, so that it never passes the learn of a header whose
  // descriptors may already have left, and then takes the slot first
  always @(posedge clk) begin
    if (!rst_n) begin
      table_seen <= 1'b0;
      barrier <= 3'd0;
    end else if (tfdb_valid && !table_seen) begin
      table_seen <= 1'b1;
      barrier <= count - {2'd0, pop};
    end else begin
      if (table_go)
        table_seen <= 1'b0;
      if (pop && (barrier != 3'd0))
        barrier <= barrier - 3'd1;
    end
  end

  // The table engine holds a request and its fields steady from tfdb_valid
  // until tfdb_ready, and shares this unit's reset, so tfdb_valid is high
  // whenever table_seen is. The request is copied while table_seen is low
  // and kept once it is set, so that the slot choice and the bank port
  // registers see only this unit's flops: from the table engine's flops
  // they failed setup on 1,185 endpoints at global route (run T7). The
  // testbench asserts that table_seen implies tfdb_valid and that the
  // fields stay steady while it is set.
  always @(posedge clk) begin
    if (!table_seen) begin
      table_write <= tfdb_write;
      table_bank <= tfdb_bank;
      table_set <= tfdb_set;
      table_way <= tfdb_way;
      table_tag <= tfdb_tag;
      table_data <= tfdb_data;
      table_inject <= tfdb_inject;
    end
  end

  // slot choice
  assign table_ready = table_seen & (barrier == 3'd0);
  assign table_go = table_ready & credit_ok[table_bank];
  assign head_go = !table_go & head_valid & credit_ok[head_bank];
  assign pop = head_go;
  assign tfdb_ready = table_go;

  assign send[0] = table_go ? (table_bank == 2'd0) : (head_go & (head_bank == 2'd0));
  assign send[1] = table_go ? (table_bank == 2'd1) : (head_go & (head_bank == 2'd1));
  assign send[2] = table_go ? (table_bank == 2'd2) : (head_go & (head_bank == 2'd2));
  assign send[3] = table_go ? (table_bank == 2'd3) : (head_go & (head_bank == 2'd3));

  assign head_kind = {1'b0, head_learn};
  assign head_tag = head_learn ? 5'd0 : head_extra[4:0];
  assign head_data = {41'd0, head_learn ? head_extra : 11'd0, head_key};

  // bank port registers
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      always @(posedge clk) begin
        if (!rst_n)
          req_valid[b] <= 1'b0;
        else
          req_valid[b] <= send[b];
      end

      // A waiting table request owns its bank's slot whether or not a credit is
      // there, so the data select leaves out the credit. The bank takes these
      // fields only with req_valid, so they load in every cycle: with send as
      // their enable, its fanout of 153 flops a bank set the worst setup
      // paths at global route (run T7).
      wire table_here;
      wire [3:0] credit_next;

      assign table_here = table_ready & (table_bank == b);

      always @(posedge clk) begin
        req_kind[2*b+1:2*b] <= table_here ? {1'b1, table_write} : head_kind;
        req_set[8*b+7:8*b] <= table_here ? table_set : head_set;
        req_way[2*b+1:2*b] <= table_here ? table_way : 2'd0;
        req_tag[5*b+4:5*b] <= table_here ? table_tag : head_tag;
        req_data[120*b+119:120*b] <= table_here ? table_data : head_data;
        req_inject[16*b+15:16*b] <= table_here ? table_inject : 16'd0;
      end

      // queue credits, with a registered nonzero flag
      assign credit_next = credit[b] - {3'd0, send[b]} + {3'd0, credit_in[b]};

      always @(posedge clk) begin
        if (!rst_n) begin
          credit_in[b] <= 1'b0;
          credit[b] <= 4'd8;
          credit_ok[b] <= 1'b1;
        end else begin
          credit_in[b] <= req_credit[b];
          credit[b] <= credit_next;
          credit_ok[b] <= credit_next != 4'd0;
        end
      end

      assign credits_home[b] = credit[b] == 4'd8;
    end
  endgenerate

  // bank gate wake, from queue flops
  assign wake[0] = (entry_valid[0] & (entry_bank[0] == 2'd0)) | (entry_valid[1] & (entry_bank[1] == 2'd0)) | (entry_valid[2] & (entry_bank[2] == 2'd0)) | (entry_valid[3] & (entry_bank[3] == 2'd0)) | (entry_valid[4] & (entry_bank[4] == 2'd0)) | (entry_valid[5] & (entry_bank[5] == 2'd0));
  assign wake[1] = (entry_valid[0] & (entry_bank[0] == 2'd1)) | (entry_valid[1] & (entry_bank[1] == 2'd1)) | (entry_valid[2] & (entry_bank[2] == 2'd1)) | (entry_valid[3] & (entry_bank[3] == 2'd1)) | (entry_valid[4] & (entry_bank[4] == 2'd1)) | (entry_valid[5] & (entry_bank[5] == 2'd1));
  assign wake[2] = (entry_valid[0] & (entry_bank[0] == 2'd2)) | (entry_valid[1] & (entry_bank[1] == 2'd2)) | (entry_valid[2] & (entry_bank[2] == 2'd2)) | (entry_valid[3] & (entry_bank[3] == 2'd2)) | (entry_valid[4] & (entry_bank[4] == 2'd2)) | (entry_valid[5] & (entry_bank[5] == 2'd2));
  assign wake[3] = (entry_valid[0] & (entry_bank[0] == 2'd3)) | (entry_valid[1] & (entry_bank[1] == 2'd3)) | (entry_valid[2] & (entry_bank[2] == 2'd3)) | (entry_valid[3] & (entry_bank[3] == 2'd3)) | (entry_valid[4] & (entry_bank[4] == 2'd3)) | (entry_valid[5] & (entry_bank[5] == 2'd3));

  assign busy = head_valid | (|req_valid) | (|credit_in) | !(&credits_home) | table_seen;
endmodule
