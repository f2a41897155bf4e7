module ebr_repl (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [3:0]  scan_in,
  output [3:0]  scan_out,

  input         flood_valid,
  input  [7:0]  flood_ni,
  input  [10:0] flood_src,
  input  [4:0]  flood_tag,
  output        flood_credit,

  output        rep_valid,
  output [4:0]  rep_tag,
  output [10:0] rep_session,
  output        rep_last,
  output        rep_drop,
  input         rep_credit,

  input         tbl_valid,
  input         tbl_write,
  input         tbl_node,
  input  [9:0]  tbl_index,
  input  [2:0]  tbl_tag,
  input  [63:0] tbl_wdata,
  output        tbl_rsp_valid,
  output [2:0]  tbl_rsp_tag,
  output [63:0] tbl_rsp_data,

  output reg    idle,
  output        evt_parity
);

  reg reset_n;

  wire        queue_valid;
  wire [7:0]  queue_ni;
  wire [10:0] queue_source;
  wire [4:0]  queue_tag;
  wire        queue_pop;
  wire        queue_busy;

  wire        table_head;
  wire        table_node;
  wire        table_write;
  wire [9:0]  table_index;
  wire [63:0] table_write_data;
  wire        table_busy;

  wire        head_ce;
  wire        head_we;
  wire [7:0]  head_addr;
  wire [31:0] head_wdata;
  wire [31:0] head_rdata;

  wire        walk_valid;
  wire [9:0]  walk_first;
  wire [10:0] walk_remaining;
  wire        walk_more;
  wire        walk_good;
  wire        walk_error;
  wire [4:0]  walk_tag;
  wire [10:0] walk_source;
  wire        walk_take;
  wire        head_busy;

  wire [3:0]  node_ce;
  wire        node_we;
  wire [7:0]  node_addr;
  wire [63:0] node_wdata;
  wire [63:0] node_rdata0;
  wire [63:0] node_rdata1;
  wire [63:0] node_rdata2;
  wire [63:0] node_rdata3;
  wire [63:0] node_word;

  wire        room;
  wire        tail_open;
  wire [4:0]  replica_tag;
  wire        write0_valid;
  wire [10:0] write0_session;
  wire        write0_last;
  wire        write0_drop;
  wire        write1_valid;
  wire [10:0] write1_session;
  wire        write1_last;
  wire        close_tail;
  wire        walker_busy;
  wire        replica_busy;

  // scan chains are stitched by the flow
  assign scan_out = 4'd0;

  // reset register
  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  ebr_repl_flood_queue u_flood_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .flood_valid  (flood_valid),
    .flood_ni     (flood_ni),
    .flood_src    (flood_src),
    .flood_tag    (flood_tag),
    .flood_credit (flood_credit),
    .head_valid   (queue_valid),
    .head_ni      (queue_ni),
    .head_source  (queue_source),
    .head_tag     (queue_tag),
    .pop          (queue_pop),
    .busy         (queue_busy)
  );

  ebr_repl_table u_table (
    .clk           (clk),
    .rst_n         (reset_n),
    .tbl_valid     (tbl_valid),
    .tbl_write     (tbl_write),
    .tbl_node      (tbl_node),
    .tbl_index     (tbl_index),
    .tbl_tag       (tbl_tag),
    .tbl_wdata     (tbl_wdata),
    .tbl_rsp_valid (tbl_rsp_valid),
    .tbl_rsp_tag   (tbl_rsp_tag),
    .tbl_rsp_data  (tbl_rsp_data),
    .head_access   (table_head),
    .node_access   (table_node),
    .write         (table_write),
    .index         (table_index),
    .write_data    (table_write_data),
    .head_word     (head_rdata),
    .node_word     (node_word),
    .busy          (table_busy)
  );

  // list heads
  ebr_repl_head_reader u_head_reader (
    .clk              (clk),
    .rst_n            (reset_n),
    .flood_valid      (queue_valid),
    .flood_ni         (queue_ni),
    .flood_source     (queue_source),
    .flood_tag        (queue_tag),
    .flood_pop        (queue_pop),
    .table_head       (table_head),
    .table_write      (table_write),
    .table_index      (table_index[7:0]),
    .table_write_data (table_write_data[31:0]),
    .ram_ce           (head_ce),
    .ram_we           (head_we),
    .ram_addr         (head_addr),
    .ram_wdata        (head_wdata),
    .ram_rdata        (head_rdata),
    .walk_valid       (walk_valid),
    .walk_first       (walk_first),
    .walk_remaining   (walk_remaining),
    .walk_more        (walk_more),
    .walk_good        (walk_good),
    .walk_error       (walk_error),
    .walk_tag         (walk_tag),
    .walk_source      (walk_source),
    .walk_take        (walk_take),
    .busy             (head_busy)
  );

  ebr_ram_head u_ram_head (
    .clk   (clk),
    .ce    (head_ce),
    .we    (head_we),
    .addr  (head_addr),
    .wdata (head_wdata),
    .rdata (head_rdata)
  );

  // list walk
  ebr_repl_walker u_walker (
    .clk              (clk),
    .rst_n            (reset_n),
    .head_valid       (walk_valid),
    .head_first       (walk_first),
    .head_remaining   (walk_remaining),
    .head_more        (walk_more),
    .head_good        (walk_good),
    .head_error       (walk_error),
    .head_tag         (walk_tag),
    .head_source      (walk_source),
    .head_take        (walk_take),
    .table_node       (table_node),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .node_word        (node_word),
    .ram_ce           (node_ce),
    .ram_we           (node_we),
    .ram_addr         (node_addr),
    .ram_wdata        (node_wdata),
    .ram_rdata0       (node_rdata0),
    .ram_rdata1       (node_rdata1),
    .ram_rdata2       (node_rdata2),
    .ram_rdata3       (node_rdata3),
    .room             (room),
    .tail_open        (tail_open),
    .replica_tag      (replica_tag),
    .write0_valid     (write0_valid),
    .write0_session   (write0_session),
    .write0_last      (write0_last),
    .write0_drop      (write0_drop),
    .write1_valid     (write1_valid),
    .write1_session   (write1_session),
    .write1_last      (write1_last),
    .close_tail       (close_tail),
    .parity_event     (evt_parity),
    .busy             (walker_busy)
  );

  // node SRAMs, selected by node bits 9:8
  // a table request takes the SRAMs in its cycle and stalls the walk, so a walk that read a word
  // before a table write to it keeps the old value and a later read sees the new one
  ebr_ram_node u_ram_node0 (
    .clk   (clk),
    .ce    (node_ce[0]),
    .we    (node_we),
    .addr  (node_addr),
    .wdata (node_wdata),
    .rdata (node_rdata0)
  );

  ebr_ram_node u_ram_node1 (
    .clk   (clk),
    .ce    (node_ce[1]),
    .we    (node_we),
    .addr  (node_addr),
    .wdata (node_wdata),
    .rdata (node_rdata1)
  );

  ebr_ram_node u_ram_node2 (
    .clk   (clk),
    .ce    (node_ce[2]),
    .we    (node_we),
    .addr  (node_addr),
    .wdata (node_wdata),
    .rdata (node_rdata2)
  );

  ebr_ram_node u_ram_node3 (
    .clk   (clk),
    .ce    (node_ce[3]),
    .we    (node_we),
    .addr  (node_addr),
    .wdata (node_wdata),
    .rdata (node_rdata3)
  );

  // replicas
  ebr_repl_replica_queue u_replica_queue (
    .clk            (clk),
    .rst_n          (reset_n),
    .write_tag      (replica_tag),
    .write0_valid   (write0_valid),
    .write0_session (write0_session),
    .write0_last    (write0_last),
    .write0_drop    (write0_drop),
    .write1_valid   (write1_valid),
    .write1_session (write1_session),
    .write1_last    (write1_last),
    .close_tail     (close_tail),
    .room           (room),
    .tail_open      (tail_open),
    .rep_valid      (rep_valid),
    .rep_tag        (rep_tag),
    .rep_session    (rep_session),
    .rep_last       (rep_last),
    .rep_drop       (rep_drop),
    .rep_credit     (rep_credit),
    .busy           (replica_busy)
  );

  always @(posedge clk) begin
    if (!reset_n)
      idle <= 1'b0;
    else
      idle <= ~(queue_busy | table_busy | head_busy | walker_busy | replica_busy);
  end

endmodule
