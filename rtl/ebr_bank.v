module ebr_bank #(
  parameter PENDING_DEPTH = 4
) (
  input            clk,
  input            rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input            scan_en,
  input  [3:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [3:0]     scan_out,
  input            req_valid,
  input  [1:0]     req_kind,
  input  [7:0]     req_set,
  input  [1:0]     req_way,
  input  [4:0]     req_tag,
  input  [119:0]   req_data,
  input  [15:0]    req_inject,
  output reg       req_credit,
  output reg       rsp_valid,
  output reg       rsp_table,
  output reg [4:0] rsp_tag,
  output reg       rsp_hit,
  output reg [1:0] rsp_status,
  output reg [119:0] rsp_data,
  input            age_tick,
  output reg       ready,
  output reg       idle,
  output reg       evt_learn_drop,
  output reg       evt_scrub_skip,
  output reg       evt_ecc_corr,
  output reg       evt_ecc_uncorr
);

  localparam KIND_LOOKUP = 3'd0;
  localparam KIND_LEARN = 3'd1;
  localparam KIND_TABLE_READ = 3'd2;
  localparam KIND_TABLE_WRITE = 3'd3;
  localparam KIND_AGE = 3'd4;
  localparam REQUEST_BITS = 153;

  // the scan chains are stitched by the flow
  assign scan_out = 4'd0;

  // input register
  reg reset_n;
  reg in_valid;
  reg [1:0] in_kind;
  reg [7:0] in_set;
  reg [1:0] in_way;
  reg [4:0] in_tag;
  reg [119:0] in_data;
  reg [15:0] in_inject;
  reg in_tick;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_tick <= 1'b0;
    end else begin
      in_valid <= req_valid;
      in_tick <= age_tick;
    end
  end

  always @(posedge clk) begin
    in_kind <= req_kind;
    in_set <= req_set;
    in_way <= req_way;
    in_tag <= req_tag;
    in_data <= req_data;
    in_inject <= req_inject;
  end

  // request queue
  wire head_valid;
  wire [REQUEST_BITS-1:0] head;
  wire queue_empty;
  wire pop;

  ebr_bank_queue #(
    .WIDTH (REQUEST_BITS),
    .DEPTH (8)
  ) u_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .push       (in_valid),
    .push_data  ({in_inject, in_data, in_tag, in_way, in_set, in_kind}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head),
    .empty      (queue_empty)
  );

  wire [1:0] head_kind;
  wire [7:0] head_set;
  wire [1:0] head_way;
  wire [4:0] head_tag;
  wire [119:0] head_data;
  wire [15:0] head_inject;

  assign head_kind = head[1:0];
  assign head_set = head[9:2];
  assign head_way = head[11:10];
  assign head_tag = head[16:12];
  assign head_data = head[136:17];
  assign head_inject = head[152:137];

  // reset sweep and aging scan
  reg sweep_active;
  reg [7:0] sweep_set;
  reg tick_pending;
  reg scan_active;
  reg [7:0] scan_set;
  wire scan_start;
  wire issue_age;

  assign scan_start = tick_pending & ~scan_active & ~sweep_active;

  always @(posedge clk) begin
    if (!reset_n) begin
      sweep_active <= 1'b1;
      sweep_set <= 8'd0;
      ready <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_set <= sweep_set + 8'd1;
        if (sweep_set == 8'd255)
          sweep_active <= 1'b0;
      end
      ready <= ~sweep_active;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      tick_pending <= 1'b0;
      scan_active <= 1'b0;
      scan_set <= 8'd0;
    end else begin
      tick_pending <= in_tick | (tick_pending & ~scan_start);
      if (scan_start) begin
        scan_active <= 1'b1;
        scan_set <= 8'd0;
      end else if (issue_age) begin
        scan_set <= scan_set + 8'd1;
        if (scan_set == 8'd255)
          scan_active <= 1'b0;
      end
    end
  end

  // arbiter
  wire dirty_any;
  wire [7:0] drain_set;
  wire [1:0] drain_way;
  wire [119:0] drain_data;
  wire [15:0] drain_inject;
  reg [4:0] free_count;
  reg [2:0] e_extra;
  reg previous_read;
  reg [7:0] previous_set;

  wire room_one;
  wire room_four;
  wire drain_first;
  wire head_learn;
  wire head_table_write;
  wire head_clash;
  wire scan_clash;
  wire issue_head;
  wire drop_learn;
  wire issue_read;
  wire issue_drain;
  wire [7:0] read_set;
  wire [2:0] issue_reserve;

  // the decision in flight may claim e_extra unreserved entries for scrubs
  assign room_one = {1'b0, free_count} > {3'd0, e_extra};
  assign room_four = {1'b0, free_count} >= {3'd0, e_extra} + 6'd4;
  assign drain_first = dirty_any & ~room_four;
  assign head_learn = {1'b0, head_kind} == KIND_LEARN;
  assign head_table_write = {1'b0, head_kind} == KIND_TABLE_WRITE;
  assign head_clash = previous_read & (head_set == previous_set);
  assign scan_clash = previous_read & (scan_set == previous_set);

  assign issue_head = ~sweep_active & head_valid & ~drain_first & ~head_clash & (head_table_write ? room_four : (~head_learn | room_one));
  assign drop_learn = ~sweep_active & head_valid & ~drain_first & head_learn & ~room_one;
  assign issue_age = ~sweep_active & ~head_valid & scan_active & ~drain_first & ~scan_clash & room_four;
  assign issue_read = issue_head | issue_age;
  assign issue_drain = ~sweep_active & dirty_any & ~issue_read;
  assign pop = issue_head | drop_learn;
  assign read_set = issue_age ? scan_set : head_set;
  assign issue_reserve = issue_age ? 3'd4 : (~issue_head ? 3'd0 : (head_table_write ? 3'd4 : (head_learn ? 3'd1 : 3'd0)));

  always @(posedge clk) begin
    if (!reset_n) begin
      req_credit <= 1'b0;
      previous_read <= 1'b0;
    end else begin
      req_credit <= pop;
      previous_read <= issue_read;
    end
  end

  always @(posedge clk) begin
    previous_set <= read_set;
  end

  // address stage
  reg a_read;
  reg a_drop;
  reg [2:0] a_kind;
  reg [7:0] a_set;
  reg [1:0] a_way;
  reg [4:0] a_tag;
  reg [119:0] a_data;
  reg [15:0] a_inject;
  reg [3:0] mem_ce;
  reg [3:0] mem_we;
  reg [7:0] mem_addr;
  reg [119:0] write_word;
  reg [15:0] write_flip;

  always @(posedge clk) begin
    if (!reset_n) begin
      a_read <= 1'b0;
      a_drop <= 1'b0;
      mem_ce <= 4'd0;
      mem_we <= 4'd0;
    end else begin
      a_read <= issue_read;
      a_drop <= drop_learn;
      if (sweep_active) begin
        mem_ce <= 4'hf;
        mem_we <= 4'hf;
      end else if (issue_read) begin
        mem_ce <= 4'hf;
        mem_we <= 4'd0;
      end else if (issue_drain) begin
        mem_ce <= 4'b0001 << drain_way;
        mem_we <= 4'b0001 << drain_way;
      end else begin
        mem_ce <= 4'd0;
        mem_we <= 4'd0;
      end
    end
  end

  always @(posedge clk) begin
    a_kind <= issue_age ? KIND_AGE : {1'b0, head_kind};
    a_set <= read_set;
    a_way <= head_way;
    a_tag <= head_tag;
    a_data <= head_data;
    a_inject <= head_inject;
    mem_addr <= sweep_active ? sweep_set : (issue_read ? read_set : drain_set);
    write_word <= drain_data;
    write_flip <= drain_inject;
  end

  // ways
  // The drain word is loaded in every cycle and only used with mem_we. During
  // the sweep the buffer is empty, so the word is zero and so are its check bits.
  wire [7:0] write_check;
  wire [127:0] write_encoded;
  wire [127:0] flip_a;
  wire [127:0] flip_b;
  wire [511:0] read_word;

  ebr_secded128_enc u_encode (
    .data  (write_word),
    .check (write_check)
  );

  assign flip_a = {127'd0, write_flip[7]} << write_flip[6:0];
  assign flip_b = {127'd0, write_flip[15]} << write_flip[14:8];
  assign write_encoded = {write_check, write_word} ^ flip_a ^ flip_b;

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_way
      ebr_ram_way u_way (
        .clk   (clk),
        .ce    (mem_ce[w]),
        .we    (mem_we[w]),
        .addr  (mem_addr),
        .wdata (write_encoded),
        .rdata (read_word[128*w +: 128])
      );
    end
  endgenerate

  // read stage
  reg r_read;
  reg r_drop;
  reg [2:0] r_kind;
  reg [7:0] r_set;
  reg [1:0] r_way;
  reg [4:0] r_tag;
  reg [119:0] r_data;
  reg [15:0] r_inject;

  always @(posedge clk) begin
    if (!reset_n) begin
      r_read <= 1'b0;
      r_drop <= 1'b0;
    end else begin
      r_read <= a_read;
      r_drop <= a_drop;
    end
  end

  always @(posedge clk) begin
    r_kind <= a_kind;
    r_set <= a_set;
    r_way <= a_way;
    r_tag <= a_tag;
    r_data <= a_data;
    r_inject <= a_inject;
  end

  // sec-ded stage: decode, match the pending writes and merge
  wire [3:0] covered;
  wire [4*PENDING_DEPTH-1:0] covered_index;
  wire [479:0] covered_data;
  wire [3:0] covered_key_match;
  wire [479:0] merged;
  wire [3:0] corrected;
  wire [3:0] uncorrectable;
  wire [3:0] way_corrected;
  wire [3:0] way_uncorrectable;
  wire scrub_kind;
  wire [2:0] corrected_count;

  wire [3:0] key_match;

  // The key is compared here rather than in the decision stage. For a way
  // read from the SRAM the raw difference is formed early and the late
  // correction bits are folded in last.
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_decode
      wire [119:0] flip;
      wire [119:0] corrected_data;
      wire [67:0] raw_difference;
      ebr_secded128_dec u_decode (
        .word          (read_word[128*w +: 128]),
        .flip          (flip),
        .corrected     (corrected[w]),
        .uncorrectable (uncorrectable[w])
      );
      assign corrected_data = read_word[128*w +: 120] ^ flip;
      assign merged[120*w +: 120] = covered[w] ? covered_data[120*w +: 120] : corrected_data;
      assign raw_difference = read_word[128*w +: 68] ^ r_data[67:0];
      assign key_match[w] = covered[w] ? covered_key_match[w] : ~|(raw_difference ^ flip[67:0]);
    end
  endgenerate

  assign way_corrected = {4{r_read}} & ~covered & corrected;
  assign way_uncorrectable = {4{r_read}} & ~covered & uncorrectable;
  assign scrub_kind = (r_kind == KIND_LOOKUP) | (r_kind == KIND_LEARN) | (r_kind == KIND_TABLE_READ);
  assign corrected_count = {2'd0, way_corrected[0]} + {2'd0, way_corrected[1]} + {2'd0, way_corrected[2]} + {2'd0, way_corrected[3]};

  reg e_read;
  reg e_drop;
  reg [2:0] e_kind;
  reg [7:0] e_set;
  reg [1:0] e_way;
  reg [4:0] e_tag;
  reg [119:0] e_data;
  reg [15:0] e_inject;
  reg [479:0] e_merged;
  reg [3:0] e_covered;
  reg [4*PENDING_DEPTH-1:0] e_index;
  reg [3:0] e_corrected;
  reg [3:0] e_uncorrectable;
  reg [3:0] e_key_match;

  always @(posedge clk) begin
    if (!reset_n) begin
      e_read <= 1'b0;
      e_drop <= 1'b0;
      e_covered <= 4'd0;
      e_corrected <= 4'd0;
      e_uncorrectable <= 4'd0;
      e_extra <= 3'd0;
    end else begin
      e_read <= r_read;
      e_drop <= r_drop;
      e_covered <= covered;
      e_corrected <= way_corrected;
      e_uncorrectable <= way_uncorrectable;
      e_extra <= scrub_kind ? corrected_count : 3'd0;
    end
  end

  always @(posedge clk) begin
    e_kind <= r_kind;
    e_set <= r_set;
    e_way <= r_way;
    e_tag <= r_tag;
    e_data <= r_data;
    e_inject <= r_inject;
    e_merged <= merged;
    e_index <= covered_index;
    e_key_match <= key_match;
  end

  // decision stage
  wire [2:0] allowance;
  wire [3:0] write_way;
  wire [3:0] scrub_way;
  wire fill_uncovered;
  wire [479:0] write_data;
  wire [3:0] inject_way;
  wire decide_valid;
  wire decide_table;
  wire decide_hit;
  wire [1:0] decide_status;
  wire [119:0] decide_data;
  wire decide_learn_drop;
  wire decide_scrub_skip;
  wire decide_corrected;
  wire decide_uncorrectable;

  assign allowance = ({2'd0, free_count} < {4'd0, e_extra}) ? free_count[2:0] : e_extra;

  ebr_bank_decide u_decide (
    .op_read           (e_read),
    .op_drop           (e_drop),
    .op_kind           (e_kind),
    .op_way            (e_way),
    .op_data           (e_data),
    .scrub_allowance   (allowance),
    .way_key_match     (e_key_match),
    .way_data          (e_merged),
    .way_corrected     (e_corrected),
    .way_uncorrectable (e_uncorrectable),
    .write_way         (write_way),
    .scrub_way         (scrub_way),
    .write_data        (write_data),
    .inject_way        (inject_way),
    .rsp_valid         (decide_valid),
    .rsp_table         (decide_table),
    .rsp_hit           (decide_hit),
    .rsp_status        (decide_status),
    .rsp_data          (decide_data),
    .learn_drop        (decide_learn_drop),
    .scrub_skip        (decide_scrub_skip),
    .ecc_corrected     (decide_corrected),
    .ecc_uncorrectable (decide_uncorrectable)
  );

  // pending-write buffer
  assign fill_uncovered = e_read & ((e_kind == KIND_AGE) | (e_kind == KIND_TABLE_WRITE));

  wire [2:0] used;
  wire [4:0] freed;
  wire pending_empty;

  ebr_bank_pending #(
    .DEPTH (PENDING_DEPTH)
  ) u_pending (
    .clk               (clk),
    .rst_n             (reset_n),
    .look_valid        (r_read),
    .look_set          (r_set),
    .look_key          (r_data[67:0]),
    .covered           (covered),
    .covered_index     (covered_index),
    .covered_data      (covered_data),
    .covered_key_match (covered_key_match),
    .drain             (issue_drain),
    .dirty_any         (dirty_any),
    .drain_set         (drain_set),
    .drain_way         (drain_way),
    .drain_data        (drain_data),
    .drain_inject      (drain_inject),
    .write_set         (e_set),
    .write_way         (write_way),
    .write_in_place    (e_covered),
    .write_index       (e_index),
    .fill_uncovered    (fill_uncovered),
    .scrub_way         (scrub_way),
    .write_data        (write_data),
    .write_inject_way  (inject_way),
    .write_inject      (e_inject),
    .used              (used),
    .freed             (freed),
    .empty             (pending_empty)
  );

  // free entries not yet reserved
  // The two late terms, the entries used by the decision and the reservation
  // of the issue, are applied last to values prepared from flops.
  wire [2:0] decide_reserve;
  wire [4:0] free_base;
  wire [4:0] free_none;
  wire [4:0] free_one;
  wire [4:0] free_four;

  assign decide_reserve = ~e_read ? 3'd0 : ((e_kind == KIND_AGE) | (e_kind == KIND_TABLE_WRITE)) ? 3'd4 : ((e_kind == KIND_LEARN) ? 3'd1 : 3'd0);
  assign free_base = free_count + {2'd0, decide_reserve} + freed;
  assign free_none = free_base - {2'd0, used};
  assign free_one = free_base - 5'd1 - {2'd0, used};
  assign free_four = free_base - 5'd4 - {2'd0, used};

  always @(posedge clk) begin
    if (!reset_n)
      free_count <= PENDING_DEPTH[4:0];
    else if (issue_reserve == 3'd4)
      free_count <= free_four;
    else if (issue_reserve == 3'd1)
      free_count <= free_one;
    else
      free_count <= free_none;
  end

  // result and output registers
  reg d_valid;
  reg d_table;
  reg [4:0] d_tag;
  reg d_hit;
  reg [1:0] d_status;
  reg [119:0] d_data;
  reg d_learn_drop;
  reg d_scrub_skip;
  reg d_corrected;
  reg d_uncorrectable;

  always @(posedge clk) begin
    if (!reset_n) begin
      d_valid <= 1'b0;
      d_tag <= 5'd0;
      rsp_tag <= 5'd0;
      d_learn_drop <= 1'b0;
      d_scrub_skip <= 1'b0;
      d_corrected <= 1'b0;
      d_uncorrectable <= 1'b0;
      rsp_valid <= 1'b0;
      evt_learn_drop <= 1'b0;
      evt_scrub_skip <= 1'b0;
      evt_ecc_corr <= 1'b0;
      evt_ecc_uncorr <= 1'b0;
    end else begin
      d_valid <= decide_valid;
      d_tag <= {5{decide_valid}} & e_tag;
      rsp_tag <= d_tag;
      d_learn_drop <= decide_learn_drop;
      d_scrub_skip <= decide_scrub_skip;
      d_corrected <= decide_corrected;
      d_uncorrectable <= decide_uncorrectable;
      rsp_valid <= d_valid;
      evt_learn_drop <= d_learn_drop;
      evt_scrub_skip <= d_scrub_skip;
      evt_ecc_corr <= d_corrected;
      evt_ecc_uncorr <= d_uncorrectable;
    end
  end

  always @(posedge clk) begin
    d_table <= decide_table;
    d_hit <= decide_hit;
    d_status <= decide_status;
    d_data <= decide_data;
    rsp_table <= d_table;
    rsp_hit <= d_hit;
    rsp_status <= d_status;
    rsp_data <= d_data;
  end

  // idle
  wire busy;

  assign busy = in_valid | in_tick | ~queue_empty | a_read | a_drop | r_read | r_drop | e_read | e_drop | d_valid | (|mem_ce) | ~pending_empty | tick_pending | scan_active | sweep_active;

  always @(posedge clk) begin
    if (!reset_n)
      idle <= 1'b0;
    else
      idle <= ~busy;
  end

endmodule
