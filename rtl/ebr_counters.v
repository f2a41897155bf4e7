module ebr_counters (
  input clk,
  input rst_n,
  input reg_phase,

  input hdr_accept,
  input ucast_sent,
  input flood_sent,
  input drop_sent,
  input ctx_corr,
  input ctx_uncorr,
  input [3:0] bank_learn_drop,
  input [3:0] bank_scrub_skip,
  input [3:0] bank_ecc_corr,
  input [3:0] bank_ecc_uncorr,
  input repl_parity,
  input table_corr,
  input table_uncorr,
  input table_parity,

  output [287:0] counters,
  output [3:0] irq_evt
);
  reg hdr_q;
  reg ucast_q;
  reg flood_q;
  reg drop_q;
  reg ctx_corr_q;
  reg ctx_uncorr_q;
  reg [3:0] learn_drop_q;
  reg [3:0] scrub_skip_q;
  reg [3:0] ecc_corr_q;
  reg [3:0] ecc_uncorr_q;
  reg repl_parity_q;
  reg table_corr_q;
  reg table_uncorr_q;
  reg table_parity_q;
  reg [3:0] event_prev_q;

  reg [31:0] hdr_count;
  reg [31:0] ucast_count;
  reg [31:0] flood_count;
  reg [31:0] drop_count;
  reg [31:0] ldrop_count;
  reg [31:0] corr_count;
  reg [31:0] uncorr_count;
  reg [31:0] skip_count;
  reg [31:0] par_count;

  wire [2:0] ldrop_add;
  wire [2:0] corr_add;
  wire [2:0] uncorr_add;
  wire [2:0] skip_add;
  wire [1:0] par_add;
  wire [3:0] event_now;

  // event registers
  always @(posedge clk) begin
    if (!rst_n) begin
      hdr_q <= 1'b0;
      ucast_q <= 1'b0;
      flood_q <= 1'b0;
      drop_q <= 1'b0;
      ctx_corr_q <= 1'b0;
      ctx_uncorr_q <= 1'b0;
      learn_drop_q <= 4'b0;
      scrub_skip_q <= 4'b0;
      ecc_corr_q <= 4'b0;
      ecc_uncorr_q <= 4'b0;
      repl_parity_q <= 1'b0;
      table_corr_q <= 1'b0;
      table_uncorr_q <= 1'b0;
      table_parity_q <= 1'b0;
      event_prev_q <= 4'b0;
    end else begin
      hdr_q <= hdr_accept;
      ucast_q <= ucast_sent;
      flood_q <= flood_sent;
      drop_q <= drop_sent;
      ctx_corr_q <= ctx_corr;
      ctx_uncorr_q <= ctx_uncorr;
      learn_drop_q <= bank_learn_drop;
      scrub_skip_q <= bank_scrub_skip;
      ecc_corr_q <= bank_ecc_corr;
      ecc_uncorr_q <= bank_ecc_uncorr;
      repl_parity_q <= repl_parity;
      table_corr_q <= table_corr;
      table_uncorr_q <= table_uncorr;
      table_parity_q <= table_parity;
      event_prev_q <= event_now;
    end
  end

  // increments
  assign ldrop_add = {2'b0, learn_drop_q[0]} + {2'b0, learn_drop_q[1]} + {2'b0, learn_drop_q[2]} + {2'b0, learn_drop_q[3]};
  assign corr_add = {2'b0, ctx_corr_q} + {2'b0, table_corr_q} + {2'b0, ecc_corr_q[0]} + {2'b0, ecc_corr_q[1]} + {2'b0, ecc_corr_q[2]} + {2'b0, ecc_corr_q[3]};
  assign uncorr_add = {2'b0, ctx_uncorr_q} + {2'b0, table_uncorr_q} + {2'b0, ecc_uncorr_q[0]} + {2'b0, ecc_uncorr_q[1]} + {2'b0, ecc_uncorr_q[2]} + {2'b0, ecc_uncorr_q[3]};
  assign skip_add = {2'b0, scrub_skip_q[0]} + {2'b0, scrub_skip_q[1]} + {2'b0, scrub_skip_q[2]} + {2'b0, scrub_skip_q[3]};
  assign par_add = {1'b0, repl_parity_q} + {1'b0, table_parity_q};

  // counters, wrapping
  always @(posedge clk) begin
    if (!rst_n) begin
      hdr_count <= 32'd0;
      ucast_count <= 32'd0;
      flood_count <= 32'd0;
      drop_count <= 32'd0;
      ldrop_count <= 32'd0;
      corr_count <= 32'd0;
      uncorr_count <= 32'd0;
      skip_count <= 32'd0;
      par_count <= 32'd0;
    end else begin
      hdr_count <= hdr_count + {31'd0, hdr_q};
      ucast_count <= ucast_count + {31'd0, ucast_q};
      flood_count <= flood_count + {31'd0, flood_q};
      drop_count <= drop_count + {31'd0, drop_q};
      ldrop_count <= ldrop_count + {29'd0, ldrop_add};
      corr_count <= corr_count + {29'd0, corr_add};
      uncorr_count <= uncorr_count + {29'd0, uncorr_add};
      skip_count <= skip_count + {29'd0, skip_add};
      par_count <= par_count + {30'd0, par_add};
    end
  end

  assign counters = {par_count, skip_count, uncorr_count, corr_count, ldrop_count, drop_count, flood_count, ucast_count, hdr_count};

  // interrupt events, two core cycles wide so that one register clock edge sees each
  assign event_now[0] = ctx_corr_q | table_corr_q | (|ecc_corr_q);
  assign event_now[1] = ctx_uncorr_q | table_uncorr_q | (|ecc_uncorr_q);
  assign event_now[2] = |learn_drop_q;
  assign event_now[3] = repl_parity_q | table_parity_q;

  assign irq_evt = {4{reg_phase}} & (event_now | event_prev_q);
endmodule
