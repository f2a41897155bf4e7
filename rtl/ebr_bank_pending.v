module ebr_bank_pending #(
  parameter DEPTH = 8
) (
  input                  clk,
  input                  rst_n,

  input                  look_valid,
  input  [7:0]           look_set,
  input  [67:0]          look_key,
  output reg [3:0]       covered,
  output reg [4*DEPTH-1:0] covered_index,
  output reg [479:0]     covered_data,
  output reg [3:0]       covered_key_match,

  input                  drain,
  output                 dirty_any,
  output reg [7:0]       drain_set,
  output reg [1:0]       drain_way,
  output reg [119:0]     drain_data,
  output reg [15:0]      drain_inject,

  input  [7:0]           write_set,
  input  [3:0]           write_way,
  input  [3:0]           write_in_place,
  input  [4*DEPTH-1:0]   write_index,
  input                  fill_uncovered,
  input  [3:0]           scrub_way,
  input  [479:0]         write_data,
  input  [3:0]           write_inject_way,
  input  [15:0]          write_inject,
  output [2:0]           used,
  output reg [4:0]       freed,
  output                 empty
);

  reg [DEPTH-1:0] busy;
  reg [DEPTH-1:0] dirty;
  reg [DEPTH-1:0] hold;
  reg [8*DEPTH-1:0] entry_set;
  reg [2*DEPTH-1:0] entry_way;
  reg [120*DEPTH-1:0] entry_data;
  reg [16*DEPTH-1:0] entry_inject;

  reg [DEPTH-1:0] look_match;
  reg [DEPTH-1:0] key_equal;
  reg [DEPTH-1:0] drain_select;
  reg [DEPTH-1:0] below_one;
  reg [DEPTH-1:0] below_two;
  reg [DEPTH-1:0] below_three;
  reg [DEPTH-1:0] below_four;
  reg [DEPTH-1:0] pick0;
  reg [DEPTH-1:0] pick1;
  reg [DEPTH-1:0] pick2;
  reg [DEPTH-1:0] pick3;
  reg [4*DEPTH-1:0] take;
  reg [DEPTH-1:0] write_entry;
  reg [DEPTH-1:0] release_entry;
  reg [DEPTH-1:0] inject_entry;

  wire [DEPTH-1:0] free_entry;
  reg [4*DEPTH-1:0] choice;
  reg [4*DEPTH-1:0] source;
  wire [3:0] fresh;
  wire [3:0] new_way;
  wire [1:0] rank1;
  wire [1:0] rank2;
  wire [1:0] rank3;
  wire [2:0] rank_primary;

  integer i;
  integer j;
  integer k;
  integer l;
  integer m;
  integer n;
  integer t;
  integer u;
  integer s;
  integer c;
  integer e;

  // match against the read in the sec-ded stage
  // Every entry compares its key in parallel with the set match, so the key
  // test of a covered way does not wait for the merge.
  always @* begin
    covered_index = {4*DEPTH{1'b0}};
    covered_data = 480'd0;
    covered_key_match = 4'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      look_match[i] = look_valid & busy[i] & (entry_set[8*i +: 8] == look_set);
      key_equal[i] = entry_data[120*i +: 68] == look_key;
      for (j = 0; j < 4; j = j + 1) begin
        covered_index[j*DEPTH+i] = look_match[i] & (entry_way[2*i +: 2] == j[1:0]);
        covered_data[120*j +: 120] = covered_data[120*j +: 120] | ({120{covered_index[j*DEPTH+i]}} & entry_data[120*i +: 120]);
        covered_key_match[j] = covered_key_match[j] | (covered_index[j*DEPTH+i] & key_equal[i]);
      end
    end
    for (j = 0; j < 4; j = j + 1)
      covered[j] = |covered_index[j*DEPTH +: DEPTH];
  end

  // drain the lowest dirty entry
  always @* begin
    drain_set = 8'd0;
    drain_way = 2'd0;
    drain_data = 120'd0;
    drain_inject = 16'd0;
    for (k = 0; k < DEPTH; k = k + 1) begin
      drain_select[k] = dirty[k];
      for (l = 0; l < k; l = l + 1)
        drain_select[k] = drain_select[k] & ~dirty[l];
      drain_set = drain_set | ({8{drain_select[k]}} & entry_set[8*k +: 8]);
      drain_way = drain_way | ({2{drain_select[k]}} & entry_way[2*k +: 2]);
      drain_data = drain_data | ({120{drain_select[k]}} & entry_data[120*k +: 120]);
      drain_inject = drain_inject | ({16{drain_select[k]}} & entry_inject[16*k +: 16]);
    end
  end

  assign dirty_any = |dirty;

  // first four free entries, found with or-trees rather than a counting chain
  assign free_entry = ~busy;

  always @* begin
    for (m = 0; m < DEPTH; m = m + 1) begin
      below_one[m] = 1'b0;
      below_two[m] = 1'b0;
      below_three[m] = 1'b0;
      below_four[m] = 1'b0;
      for (n = 0; n < m; n = n + 1) begin
        below_one[m] = below_one[m] | free_entry[n];
        below_two[m] = below_two[m] | (free_entry[n] & below_one[n]);
        below_three[m] = below_three[m] | (free_entry[n] & below_two[n]);
        below_four[m] = below_four[m] | (free_entry[n] & below_three[n]);
      end
      pick0[m] = free_entry[m] & ~below_one[m];
      pick1[m] = free_entry[m] & below_one[m] & ~below_two[m];
      pick2[m] = free_entry[m] & below_two[m] & ~below_three[m];
      pick3[m] = free_entry[m] & below_three[m] & ~below_four[m];
    end
  end

  // entry of each way, chosen from flops only
  // Several ways share the pick of a primary write, so their data select
  // also needs write_way, which comes late but through a single gate.
  // An aging step or a table write gives every uncovered way its own pick.
  // Otherwise the scrubbed ways take the first picks and the single primary
  // write of a learn, if it needs a new entry, takes the next one.
  assign fresh = fill_uncovered ? ~write_in_place : scrub_way;
  assign rank1 = {1'b0, fresh[0]};
  assign rank2 = {1'b0, fresh[0]} + {1'b0, fresh[1]};
  assign rank3 = {1'b0, fresh[0]} + {1'b0, fresh[1]} + {1'b0, fresh[2]};
  assign rank_primary = rank3 + {1'b0, fresh[3]};
  assign used = {2'b00, new_way[0]} + {2'b00, new_way[1]} + {2'b00, new_way[2]} + {2'b00, new_way[3]};
  assign new_way = write_way & ~write_in_place;

  always @* begin
    for (t = 0; t < 4; t = t + 1) begin
      case (t == 0 ? 3'd0 : (t == 1 ? {1'b0, rank1} : (t == 2 ? {1'b0, rank2} : {1'b0, rank3})))
        3'd0: choice[t*DEPTH +: DEPTH] = pick0;
        3'd1: choice[t*DEPTH +: DEPTH] = pick1;
        3'd2: choice[t*DEPTH +: DEPTH] = pick2;
        default: choice[t*DEPTH +: DEPTH] = pick3;
      endcase
      if (!fresh[t]) begin
        case (rank_primary)
          3'd0: choice[t*DEPTH +: DEPTH] = pick0;
          3'd1: choice[t*DEPTH +: DEPTH] = pick1;
          3'd2: choice[t*DEPTH +: DEPTH] = pick2;
          default: choice[t*DEPTH +: DEPTH] = pick3;
        endcase
      end
      if (write_in_place[t])
        choice[t*DEPTH +: DEPTH] = write_index[t*DEPTH +: DEPTH];
      take[t*DEPTH +: DEPTH] = {DEPTH{write_way[t]}} & choice[t*DEPTH +: DEPTH];
      source[t*DEPTH +: DEPTH] = {DEPTH{fresh[t] | write_in_place[t] | write_way[t]}} & choice[t*DEPTH +: DEPTH];
    end
    write_entry = take[0 +: DEPTH] | take[DEPTH +: DEPTH] | take[2*DEPTH +: DEPTH] | take[3*DEPTH +: DEPTH];
  end

  // A written entry is released after its hold cycle unless the read in the
  // sec-ded stage or the decision matches it, so either can still update it
  // in place. The decision's match is taken from flops to keep the release
  // count off the late write enables.
  always @* begin
    release_entry = busy & ~dirty & ~hold & ~look_match & ~(write_index[0 +: DEPTH] | write_index[DEPTH +: DEPTH] | write_index[2*DEPTH +: DEPTH] | write_index[3*DEPTH +: DEPTH]);
    freed = 5'd0;
    for (u = 0; u < DEPTH; u = u + 1)
      freed = freed + {4'd0, release_entry[u]};
  end

  assign empty = ~|busy;

  // injection of each entry
  // Every write of an entry is encoded afresh, in place or not. The entry
  // is found from the flop-side choice rather than the late write enables,
  // since a table write always writes its injected way.
  always @* begin
    for (e = 0; e < DEPTH; e = e + 1)
      inject_entry[e] = |({choice[3*DEPTH+e], choice[2*DEPTH+e], choice[DEPTH+e], choice[e]} & write_inject_way);
  end

  // entry state
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= {DEPTH{1'b0}};
      dirty <= {DEPTH{1'b0}};
      hold <= {DEPTH{1'b0}};
    end else begin
      for (s = 0; s < DEPTH; s = s + 1) begin
        if (write_entry[s]) begin
          busy[s] <= 1'b1;
          dirty[s] <= 1'b1;
          hold[s] <= 1'b0;
        end else if (drain & drain_select[s]) begin
          dirty[s] <= 1'b0;
          hold[s] <= 1'b1;
        end else if (hold[s]) begin
          hold[s] <= 1'b0;
        end else if (release_entry[s]) begin
          busy[s] <= 1'b0;
        end
      end
    end
  end

  // entry contents
  always @(posedge clk) begin
    for (c = 0; c < DEPTH; c = c + 1) begin
      if (write_entry[c]) begin
        entry_set[8*c +: 8] <= write_set;
        entry_way[2*c +: 2] <= {take[3*DEPTH+c] | take[2*DEPTH+c], take[3*DEPTH+c] | take[DEPTH+c]};
        entry_data[120*c +: 120] <= ({120{source[c]}} & write_data[119:0]) | ({120{source[DEPTH+c]}} & write_data[239:120]) | ({120{source[2*DEPTH+c]}} & write_data[359:240]) | ({120{source[3*DEPTH+c]}} & write_data[479:360]);
        entry_inject[16*c +: 16] <= {16{inject_entry[c]}} & write_inject;
      end
    end
  end

endmodule
