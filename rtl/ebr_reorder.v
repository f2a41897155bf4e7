module ebr_reorder (
  input clk,
  input rst_n,

  input alloc_take,
  output [4:0] alloc_tag,

  input entry_valid,
  input [4:0] entry_tag,
  input [10:0] entry_session,
  input [7:0] entry_ni,
  input [11:0] entry_vlan,
  input [31:0] entry_handle,
  input [1:0] entry_kind,

  input [3:0] result_valid,
  input [19:0] result_tag,
  input [3:0] result_hit,
  input [43:0] result_session,

  output reg flood_valid,
  output reg [7:0] flood_ni,
  output reg [10:0] flood_src,
  output reg [4:0] flood_tag,
  input flood_credit,

  input rep_valid,
  input [31:0] rep_onehot,
  input [10:0] rep_session,
  input rep_last,
  input rep_drop,
  output rep_pop,

  input out_room,
  output out_valid,
  output [63:0] out_data,

  output reg tag_free,
  output ucast_sent,
  output drop_sent,
  output flood_sent,
  output wake_repl,
  output flood_credits_home,
  output busy
);
  localparam [2:0] STATE_WAIT = 3'd0;
  localparam [2:0] STATE_UNICAST = 3'd1;
  localparam [2:0] STATE_DROP = 3'd2;
  localparam [2:0] STATE_FLOOD = 3'd3;
  localparam [2:0] STATE_SENT = 3'd4;

  localparam [1:0] KIND_DROP = 2'd1;
  localparam [1:0] KIND_FLOOD = 2'd2;

  // entries
  reg [31:0] valid;
  reg [31:0] tail;
  reg [31:0] pred_valid;
  reg [31:0] pred_sent;
  // keep the state words binary, since one-hot recoding of each entry leaves
  // state flops with no partner in the RTL for the netlist comparison
  (* fsm_encoding = "none" *)
  reg [2:0] state [0:31];
  reg [4:0] pred [0:31];
  reg [10:0] session [0:31];
  reg [10:0] dest [0:31];
  reg [7:0] ni [0:31];
  reg [11:0] vlan [0:31];
  reg [31:0] handle [0:31];

  reg [8:0] written_valid;
  reg [44:0] written_tag;
  reg [31:0] held;

  reg [31:0] free_list;
  reg [4:0] free_tag;
  reg flood_credit_in;
  reg [3:0] flood_credits;

  wire [31:0] free_pick;
  wire [31:0] ready_unicast;
  wire [31:0] unicast_pick;
  wire unicast_any;
  wire [31:0] replica_pick;
  wire [31:0] leave_pick;
  wire leave;
  wire free_now;
  wire [31:0] free_onehot;
  wire [31:0] ready_flood;
  wire [31:0] flood_pick;
  wire flood_any;
  wire flood_go;
  wire [31:0] send_onehot;
  wire [31:0] sent;
  wire [31:0] match;
  wire found;
  wire found_sent;
  wire [31:0] result_any;
  wire [31:0] result_hit_entry;
  wire [31:0] result_same;
  wire due_valid;
  wire [4:0] due_tag;
  wire [3:0] due_hit;
  wire due_ready;

  reg [4:0] alloc_pick_tag;
  reg [4:0] leave_tag;
  reg [4:0] flood_pick_tag;
  reg [4:0] found_tag;
  reg [31:0] leave_handle;
  reg [11:0] leave_vlan;
  reg [10:0] leave_dest;
  reg leave_drop;
  reg [7:0] flood_pick_ni;
  reg [10:0] flood_pick_src;
  reg [10:0] result_session_entry [0:31];

  integer i;
  integer j;
  integer k;
  integer m;

  // free list, lowest free tag first
  ebr_pick_first u_free_pick (
    .request(free_list),
    .pick(free_pick),
    .any()
  );

  always @(*) begin
    alloc_pick_tag = 5'd0;
    for (i = 0; i < 32; i = i + 1)
      alloc_pick_tag = alloc_pick_tag | ({5{free_pick[i]}} & i[4:0]);
  end

  assign alloc_tag = alloc_pick_tag;

  always @(posedge clk) begin
    if (!rst_n)
      free_list <= 32'hffffffff;
    else
      free_list <= (free_list & ~({32{alloc_take}} & free_pick)) | free_onehot;
  end

  // unicast and drop ahead of replicas
  genvar e;
  generate
    for (e = 0; e < 32; e = e + 1) begin : g_ready
      assign ready_unicast[e] = valid[e] & ((state[e] == STATE_UNICAST) | (state[e] == STATE_DROP)) & !pred_valid[e] & !held[e];
      assign ready_flood[e] = valid[e] & (state[e] == STATE_FLOOD) & (!pred_valid[e] | pred_sent[e]);
      assign sent[e] = state[e] == STATE_SENT;
    end
  endgenerate

  ebr_pick_first u_unicast_pick (
    .request(ready_unicast),
    .pick(unicast_pick),
    .any(unicast_any)
  );

  assign replica_pick = rep_onehot;
  assign leave_pick = unicast_any ? unicast_pick : replica_pick;
  assign leave = out_room & (unicast_any | rep_valid);
  assign free_now = out_room & (unicast_any | (rep_valid & rep_last));
  assign free_onehot = {32{free_now}} & leave_pick;
  assign rep_pop = out_room & !unicast_any & rep_valid;

  always @(*) begin
    leave_tag = 5'd0;
    leave_handle = 32'd0;
    leave_vlan = 12'd0;
    leave_dest = 11'd0;
    leave_drop = 1'b0;
    for (j = 0; j < 32; j = j + 1) begin
      leave_tag = leave_tag | ({5{leave_pick[j]}} & j[4:0]);
      leave_handle = leave_handle | ({32{leave_pick[j]}} & handle[j]);
      leave_vlan = leave_vlan | ({12{leave_pick[j]}} & vlan[j]);
      leave_dest = leave_dest | ({11{leave_pick[j]}} & dest[j]);
      leave_drop = leave_drop | (leave_pick[j] & (state[j] == STATE_DROP));
    end
  end

  // descriptor
  assign out_valid = leave;
  assign out_data[31:0] = leave_handle;
  assign out_data[42:32] = unicast_any ? leave_dest : rep_session;
  assign out_data[54:43] = leave_vlan;
  assign out_data[56:55] = unicast_any ? {leave_drop, 1'b0} : {rep_drop, !rep_drop};
  assign out_data[57] = unicast_any | rep_last;
  assign out_data[63:58] = 6'd0;

  assign ucast_sent = out_room & unicast_any & !leave_drop;
  assign drop_sent = out_room & (unicast_any ? leave_drop : (rep_valid & rep_drop));

  // freed tag, to the ingress and the successors
  always @(posedge clk) begin
    if (!rst_n)
      tag_free <= 1'b0;
    else
      tag_free <= free_now;
  end

  always @(posedge clk) begin
    if (free_now)
      free_tag <= leave_tag;
  end

  // flood requests
  ebr_pick_first u_flood_pick (
    .request(ready_flood),
    .pick(flood_pick),
    .any(flood_any)
  );

  assign flood_go = flood_any & (flood_credits != 4'd0);
  assign send_onehot = {32{flood_go}} & flood_pick;

  always @(*) begin
    flood_pick_tag = 5'd0;
    flood_pick_ni = 8'd0;
    flood_pick_src = 11'd0;
    for (k = 0; k < 32; k = k + 1) begin
      flood_pick_tag = flood_pick_tag | ({5{flood_pick[k]}} & k[4:0]);
      flood_pick_ni = flood_pick_ni | ({8{flood_pick[k]}} & ni[k]);
      flood_pick_src = flood_pick_src | ({11{flood_pick[k]}} & session[k]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      flood_valid <= 1'b0;
    else
      flood_valid <= flood_go;
  end

  always @(posedge clk) begin
    if (flood_go) begin
      flood_ni <= flood_pick_ni;
      flood_src <= flood_pick_src;
      flood_tag <= flood_pick_tag;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      flood_credit_in <= 1'b0;
      flood_credits <= 4'd8;
    end else begin
      flood_credit_in <= flood_credit;
      flood_credits <= flood_credits - {3'd0, flood_go} + {3'd0, flood_credit_in};
    end
  end

  assign flood_sent = flood_go;
  assign wake_repl = flood_any;
  assign flood_credits_home = flood_credits == 4'd8;

  // predecessor, the youngest live entry of the session
  // a predecessor that leaves or is sent in this same cycle is still taken,
  // because the registered free and send reach the new entry a cycle later
  generate
    for (e = 0; e < 32; e = e + 1) begin : g_match
      assign match[e] = entry_valid & valid[e] & tail[e] & (session[e] == entry_session);
    end
  endgenerate

  assign found = |match;
  assign found_sent = |(match & sent);

  always @(*) begin
    found_tag = 5'd0;
    for (m = 0; m < 32; m = m + 1)
      found_tag = found_tag | ({5{match[m]}} & m[4:0]);
  end

  // bank results
  generate
    for (e = 0; e < 32; e = e + 1) begin : g_result
      wire [3:0] hit_here;

      assign hit_here[0] = result_valid[0] & (result_tag[4:0] == e);
      assign hit_here[1] = result_valid[1] & (result_tag[9:5] == e);
      assign hit_here[2] = result_valid[2] & (result_tag[14:10] == e);
      assign hit_here[3] = result_valid[3] & (result_tag[19:15] == e);
      assign result_any[e] = |hit_here;
      assign result_hit_entry[e] = |(hit_here & result_hit);

      always @(*) begin
        result_session_entry[e] = ({11{hit_here[0]}} & result_session[10:0]) | ({11{hit_here[1]}} & result_session[21:11]) | ({11{hit_here[2]}} & result_session[32:22]) | ({11{hit_here[3]}} & result_session[43:33]);
      end

      assign result_same[e] = result_session_entry[e] == session[e];
    end
  endgenerate

  // entries written in the last nine cycles
  always @(posedge clk) begin
    if (!rst_n)
      written_valid <= 9'd0;
    else
      written_valid <= {written_valid[7:0], entry_valid};
  end

  always @(posedge clk) begin
    written_tag <= {written_tag[39:0], entry_tag};
  end

  // A lookup that met no bank conflict returns eight or nine cycles after its
  // entry was written. Every other entry is held back for one cycle, so that
  // the unicast or drop made ready by it takes the next egress slot whatever
  // else is ready.
  assign due_valid = written_valid[7] | written_valid[8];
  assign due_tag = written_valid[7] ? written_tag[39:35] : written_tag[44:40];

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_due
      assign due_hit[b] = result_valid[b] & result_hit[b] & (result_tag[5*b+4:5*b] == due_tag);
    end
  endgenerate

  assign due_ready = due_valid & (|due_hit) & !pred_valid[due_tag];

  always @(posedge clk) begin
    if (!rst_n)
      held <= 32'd0;
    else
      held <= {32{due_ready}} & ~(32'd1 << due_tag);
  end

  // entry update
  generate
    for (e = 0; e < 32; e = e + 1) begin : g_entry
      wire write_here;

      assign write_here = entry_valid & (entry_tag == e);

      always @(posedge clk) begin
        if (!rst_n)
          valid[e] <= 1'b0;
        else if (write_here)
          valid[e] <= 1'b1;
        else if (free_onehot[e])
          valid[e] <= 1'b0;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          tail[e] <= 1'b0;
          pred_valid[e] <= 1'b0;
          pred_sent[e] <= 1'b0;
        end else if (write_here) begin
          tail[e] <= 1'b1;
          pred_valid[e] <= found;
          pred_sent[e] <= found_sent;
          pred[e] <= found_tag;
        end else begin
          if (match[e])
            tail[e] <= 1'b0;
          if (tag_free && (free_tag == pred[e]))
            pred_valid[e] <= 1'b0;
          if (flood_valid && (flood_tag == pred[e]))
            pred_sent[e] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (write_here) begin
          session[e] <= entry_session;
          ni[e] <= entry_ni;
          vlan[e] <= entry_vlan;
          handle[e] <= entry_handle;
        end
      end

      always @(posedge clk) begin
        if (write_here)
          dest[e] <= entry_session;
        else if (result_any[e])
          dest[e] <= result_session_entry[e];
      end

      // a hit on the source session is a drop
      always @(posedge clk) begin
        if (!rst_n) begin
          state[e] <= STATE_WAIT;
        end else if (write_here) begin
          if (entry_kind == KIND_DROP)
            state[e] <= STATE_DROP;
          else if (entry_kind == KIND_FLOOD)
            state[e] <= STATE_FLOOD;
          else
            state[e] <= STATE_WAIT;
        end else if (result_any[e]) begin
          if (!result_hit_entry[e])
            state[e] <= STATE_FLOOD;
          else if (result_same[e])
            state[e] <= STATE_DROP;
          else
            state[e] <= STATE_UNICAST;
        end else if (send_onehot[e]) begin
          state[e] <= STATE_SENT;
        end
      end
    end
  endgenerate

  assign busy = !(&free_list) | flood_valid | flood_credit_in | !flood_credits_home | tag_free;
endmodule
