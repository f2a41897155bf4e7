module ebr_bank_decide (
  input          op_read,
  input          op_drop,
  input  [2:0]   op_kind,
  input  [1:0]   op_way,
  input  [119:0] op_data,
  input  [2:0]   scrub_allowance,
  input  [3:0]   way_key_match,
  input  [479:0] way_data,
  input  [3:0]   way_corrected,
  input  [3:0]   way_uncorrectable,
  output [3:0]   write_way,
  output [3:0]   scrub_way,
  output [479:0] write_data,
  output [3:0]   inject_way,
  output         rsp_valid,
  output         rsp_table,
  output         rsp_hit,
  output [1:0]   rsp_status,
  output [119:0] rsp_data,
  output         learn_drop,
  output         scrub_skip,
  output         ecc_corrected,
  output         ecc_uncorrectable
);

  localparam KIND_LOOKUP = 3'd0;
  localparam KIND_LEARN = 3'd1;
  localparam KIND_TABLE_READ = 3'd2;
  localparam KIND_TABLE_WRITE = 3'd3;
  localparam KIND_AGE = 3'd4;

  wire is_lookup;
  wire is_learn;
  wire is_table_read;
  wire is_table_write;
  wire is_age;

  assign is_lookup = op_read & (op_kind == KIND_LOOKUP);
  assign is_learn = op_read & (op_kind == KIND_LEARN);
  assign is_table_read = op_read & (op_kind == KIND_TABLE_READ);
  assign is_table_write = op_read & (op_kind == KIND_TABLE_WRITE);
  assign is_age = op_read & (op_kind == KIND_AGE);

  wire [67:0] key;
  wire [10:0] session;

  assign key = op_data[67:0];
  assign session = op_data[78:68];

  // way fields
  wire [3:0] valid;
  wire [3:0] static_entry;
  wire [3:0] age_full;
  wire [3:0] age_zero;
  wire [3:0] same_session;
  wire [3:0] age_step;
  wire [119:0] data [0:3];
  wire [3:0] age [0:3];

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_way
      assign data[w] = way_data[120*w +: 120];
      assign age[w] = data[w][84:81];
      assign valid[w] = data[w][79] & ~way_uncorrectable[w];
      assign static_entry[w] = data[w][80];
      assign age_full[w] = age[w] == 4'd15;
      assign age_zero[w] = age[w] == 4'd0;
      assign same_session[w] = data[w][78:68] == session;
      assign age_step[w] = is_age & valid[w] & ~static_entry[w];
    end
  endgenerate

  // hit, lowest way first
  wire [3:0] hit_way;
  wire hit;

  assign hit_way[0] = valid[0] & way_key_match[0];
  assign hit_way[1] = valid[1] & way_key_match[1] & ~hit_way[0];
  assign hit_way[2] = valid[2] & way_key_match[2] & ~(|hit_way[1:0]);
  assign hit_way[3] = valid[3] & way_key_match[3] & ~(|hit_way[2:0]);
  assign hit = |hit_way;

  wire [10:0] hit_session;
  wire hit_static;
  wire hit_same;
  wire hit_age_zero;

  assign hit_session = ({11{hit_way[0]}} & data[0][78:68]) | ({11{hit_way[1]}} & data[1][78:68]) | ({11{hit_way[2]}} & data[2][78:68]) | ({11{hit_way[3]}} & data[3][78:68]);
  assign hit_static = |(hit_way & static_entry);
  assign hit_same = |(hit_way & same_session);
  assign hit_age_zero = |(hit_way & age_zero);

  // victim: first invalid way, else the oldest non-static way, lowest number among equals
  wire [3:0] first_invalid;
  wire [3:0] candidate;
  wire [3:0] oldest;
  wire [3:0] victim;
  wire any_invalid;

  assign first_invalid[0] = ~valid[0];
  assign first_invalid[1] = ~valid[1] & valid[0];
  assign first_invalid[2] = ~valid[2] & (&valid[1:0]);
  assign first_invalid[3] = ~valid[3] & (&valid[2:0]);
  assign any_invalid = ~&valid;
  assign candidate = ~static_entry;

  generate
    for (w = 0; w < 4; w = w + 1) begin : g_oldest
      wire [3:0] beats;
      genvar u;
      for (u = 0; u < 4; u = u + 1) begin : g_other
        if (u == w) begin : g_self
          assign beats[u] = 1'b1;
        end else if (u < w) begin : g_lower
          assign beats[u] = ~candidate[u] | (age[w] > age[u]);
        end else begin : g_higher
          assign beats[u] = ~candidate[u] | (age[w] >= age[u]);
        end
      end
      assign oldest[w] = candidate[w] & (&beats);
    end
  endgenerate

  assign victim = any_invalid ? first_invalid : oldest;

  // learn outcome
  wire refresh;
  wire move;
  wire insert;
  wire all_static;

  assign refresh = is_learn & hit & ~hit_static & hit_same & ~hit_age_zero;
  assign move = is_learn & hit & ~hit_static & ~hit_same;
  assign all_static = ~any_invalid & ~|candidate;
  assign insert = is_learn & ~hit & ~all_static;

  // writes of the decision
  wire [3:0] table_way;
  wire [3:0] touch;
  wire [3:0] replace;
  wire [3:0] primary;
  wire [3:0] granted;
  wire [119:0] fresh_entry;
  wire [1:0] corrected_below [0:3];

  assign table_way = 4'b0001 << op_way;
  assign touch = (refresh | move) ? hit_way : 4'd0;
  assign replace = (insert ? victim : 4'd0) | (is_table_write ? table_way : 4'd0);
  assign primary = touch | replace | age_step;
  assign fresh_entry = is_table_write ? op_data : {35'd0, 4'd0, 1'b0, 1'b1, session, key};

  // scrubs in way order, within the allowance
  // An aging step or a table write has four entries reserved, which covers
  // every way, so it scrubs without an allowance.
  assign corrected_below[0] = 2'd0;
  assign corrected_below[1] = {1'b0, way_corrected[0]};
  assign corrected_below[2] = {1'b0, way_corrected[0]} + {1'b0, way_corrected[1]};
  assign corrected_below[3] = {1'b0, way_corrected[0]} + {1'b0, way_corrected[1]} + {1'b0, way_corrected[2]};

  generate
    for (w = 0; w < 4; w = w + 1) begin : g_write
      wire [3:0] next_age;
      wire next_valid;
      wire [10:0] next_session;
      assign granted[w] = way_corrected[w] & (is_age | is_table_write | ({1'b0, corrected_below[w]} < scrub_allowance));
      assign next_age = age_step[w] ? (age_full[w] ? age[w] : age[w] + 4'd1) : (touch[w] ? 4'd0 : age[w]);
      assign next_valid = data[w][79] & ~(age_step[w] & age_full[w]);
      assign next_session = (move & touch[w]) ? session : data[w][78:68];
      assign write_data[120*w +: 120] = replace[w] ? fresh_entry : {data[w][119:85], next_age, data[w][80], next_valid, next_session, data[w][67:0]};
    end
  endgenerate

  assign write_way = primary | granted;
  assign scrub_way = granted;
  assign inject_way = is_table_write ? table_way : 4'd0;

  // response and events
  wire [119:0] table_data;
  wire table_corrected;
  wire table_uncorrectable;

  assign table_data = data[op_way];
  assign table_corrected = way_corrected[op_way];
  assign table_uncorrectable = way_uncorrectable[op_way];

  assign rsp_valid = is_lookup | is_table_read | is_table_write;
  assign rsp_table = is_table_read | is_table_write;
  assign rsp_hit = is_lookup & hit;
  assign rsp_status = ~is_table_read ? 2'd0 : (table_uncorrectable ? 2'd2 : (table_corrected ? 2'd1 : 2'd0));
  assign rsp_data = is_table_read ? table_data : ((is_lookup & hit) ? {109'd0, hit_session} : 120'd0);

  assign learn_drop = op_drop | (is_learn & ~hit & all_static);
  assign scrub_skip = |(way_corrected & ~write_way);
  assign ecc_corrected = |way_corrected;
  assign ecc_uncorrectable = |way_uncorrectable;

endmodule
