module ebr_classifier (
  input clk,
  input rst_n,

  input hdr_valid,
  input [10:0] hdr_session,
  input [47:0] hdr_dmac,
  input [47:0] hdr_smac,
  input hdr_outer_present,
  input [11:0] hdr_outer_vid,
  input hdr_inner_present,
  input [11:0] hdr_inner_vid,
  input [31:0] hdr_handle,
  input [38:0] ctx_rdata,

  input learn_enable,
  input [4:0] alloc_tag,
  input [2:0] queue_free,
  output start_allowed,

  output lookup_valid,
  output [1:0] lookup_bank,
  output [7:0] lookup_set,
  output [67:0] lookup_key,
  output [4:0] lookup_tag,
  output learn_valid,
  output [1:0] learn_bank,
  output [7:0] learn_set,
  output [67:0] learn_key,
  output [10:0] learn_session,

  output reg entry_valid,
  output reg [4:0] entry_tag,
  output reg [10:0] entry_session,
  output reg [7:0] entry_ni,
  output reg [11:0] entry_vlan,
  output reg [31:0] entry_handle,
  output reg [1:0] entry_kind,

  output ctx_corr,
  output ctx_uncorr,
  output busy
);
  localparam [1:0] KIND_LOOKUP = 2'd0;
  localparam [1:0] KIND_DROP = 2'd1;
  localparam [1:0] KIND_FLOOD = 2'd2;

  wire [31:0] ctx_data;
  wire corrected;
  wire uncorrectable;

  reg s2_valid;
  reg [10:0] s2_session;
  reg [47:0] s2_dmac;
  reg [47:0] s2_smac;
  reg s2_outer_present;
  reg [11:0] s2_outer_vid;
  reg s2_inner_present;
  reg [11:0] s2_inner_vid;
  reg [31:0] s2_handle;
  reg [4:0] s2_tag;
  reg s2_ctx_valid;
  reg [7:0] s2_ni;
  reg [1:0] s2_mode;
  reg [11:0] s2_default_vlan;
  reg s2_learn;
  reg s2_corrected;
  reg s2_uncorrectable;

  reg [11:0] vlan;
  wire usable;
  wire drop;
  wire group_destination;
  wire [9:0] destination_hash;
  wire [9:0] source_hash;

  // context read, SEC-DED corrected
  ebr_secded39_dec u_decoder (
    .code(ctx_rdata),
    .data(ctx_data),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  always @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= hdr_valid;
  end

  always @(posedge clk) begin
    if (hdr_valid) begin
      s2_session <= hdr_session;
      s2_dmac <= hdr_dmac;
      s2_smac <= hdr_smac;
      s2_outer_present <= hdr_outer_present;
      s2_outer_vid <= hdr_outer_vid;
      s2_inner_present <= hdr_inner_present;
      s2_inner_vid <= hdr_inner_vid;
      s2_handle <= hdr_handle;
      s2_tag <= alloc_tag;
      s2_ctx_valid <= ctx_data[0];
      s2_ni <= ctx_data[8:1];
      s2_mode <= ctx_data[10:9];
      s2_default_vlan <= ctx_data[22:11];
      s2_learn <= ctx_data[23];
      s2_corrected <= corrected;
      s2_uncorrectable <= uncorrectable;
    end
  end

  // room for two requests per header in flight
  assign start_allowed = s2_valid ? (queue_free >= 3'd4) : (queue_free >= 3'd2);

  // vlan resolution
  always @(*) begin
    case (s2_mode)
      2'd0: vlan = s2_default_vlan;
      2'd1: vlan = s2_outer_present ? s2_outer_vid : s2_default_vlan;
      2'd2: vlan = s2_inner_present ? s2_inner_vid : s2_default_vlan;
      default: vlan = s2_outer_present ? s2_outer_vid : s2_default_vlan;
    endcase
  end

  assign usable = s2_ctx_valid & !s2_uncorrectable;
  assign drop = !usable | ((s2_mode == 2'd3) & !s2_outer_present);
  assign group_destination = s2_dmac[40];

  // keys and hashes
  assign lookup_key = {s2_ni, vlan, s2_dmac};
  assign learn_key = {s2_ni, vlan, s2_smac};

  ebr_fdb_hash u_destination_hash (
    .key(lookup_key),
    .hash(destination_hash)
  );

  ebr_fdb_hash u_source_hash (
    .key(learn_key),
    .hash(source_hash)
  );

  // requests
  assign lookup_valid = s2_valid & !drop & !group_destination;
  assign lookup_bank = destination_hash[1:0];
  assign lookup_set = destination_hash[9:2];
  assign lookup_tag = s2_tag;
  assign learn_valid = s2_valid & !drop & learn_enable & s2_learn & !s2_smac[40];
  assign learn_bank = source_hash[1:0];
  assign learn_set = source_hash[9:2];
  assign learn_session = s2_session;

  // reorder entry
  always @(posedge clk) begin
    if (!rst_n)
      entry_valid <= 1'b0;
    else
      entry_valid <= s2_valid;
  end

  always @(posedge clk) begin
    if (s2_valid) begin
      entry_tag <= s2_tag;
      entry_session <= s2_session;
      entry_ni <= s2_ni;
      entry_vlan <= usable ? vlan : 12'd0;
      entry_handle <= s2_handle;
      if (drop)
        entry_kind <= KIND_DROP;
      else if (group_destination)
        entry_kind <= KIND_FLOOD;
      else
        entry_kind <= KIND_LOOKUP;
    end
  end

  assign ctx_corr = s2_valid & s2_corrected;
  assign ctx_uncorr = s2_valid & s2_uncorrectable;
  assign busy = s2_valid | entry_valid;
endmodule
