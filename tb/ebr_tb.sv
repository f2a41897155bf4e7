`timescale 1ns/1ps

module ebr_tb;

  localparam int COMMAND_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 8192;
  localparam logic [31:0] CASE_MAGIC = 32'heb2ca5e0;

  localparam logic [7:0] OP_BEGIN = 8'h01;
  localparam logic [7:0] OP_END = 8'h02;
  localparam logic [7:0] OP_LABEL = 8'h03;
  localparam logic [7:0] OP_AXI_WRITE = 8'h10;
  localparam logic [7:0] OP_AXI_READ = 8'h11;
  localparam logic [7:0] OP_AXI_POLL = 8'h12;
  localparam logic [7:0] OP_AXI_SYNC = 8'h13;
  localparam logic [7:0] OP_TBL_WRITE = 8'h20;
  localparam logic [7:0] OP_TBL_READ = 8'h21;
  localparam logic [7:0] OP_FIND = 8'h22;
  localparam logic [7:0] OP_TBL_POLL = 8'h23;
  localparam logic [7:0] OP_HEADER = 8'h30;
  localparam logic [7:0] OP_DRAIN = 8'h31;
  localparam logic [7:0] OP_WAIT = 8'h32;
  localparam logic [7:0] OP_IRQ = 8'h33;
  localparam logic [7:0] OP_NO_ACCEPT = 8'h34;
  localparam logic [7:0] OP_LDROP_MARK = 8'h35;
  localparam logic [7:0] OP_LDROP_CHECK = 8'h36;
  localparam logic [7:0] OP_TIME_MARK = 8'h37;
  localparam logic [7:0] OP_WAIT_UNTIL = 8'h38;
  localparam logic [7:0] OP_ECC_MARK = 8'h39;
  localparam logic [7:0] OP_ECC_CHECK = 8'h3a;
  localparam logic [7:0] OP_COUNT_MARK = 8'h3b;
  localparam logic [7:0] OP_EGRESS = 8'h3c;
  localparam logic [7:0] OP_WAIT_ACCEPTED = 8'h3d;

  localparam int FLAG_LATENCY = 1;
  localparam int FLAG_HEADER_WINDOW = 2;
  localparam int FLAG_REPLICA_WINDOW = 4;
  localparam int FLAG_PAIR_WINDOW = 8;

  localparam int FIND_PRESENT = 1;
  localparam int FIND_ABSENT = 2;
  localparam int FIND_COUNT = 3;
  localparam int FIND_WAY = 4;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] REG_ECC_INJECT = 16'h0018;
  localparam logic [15:0] REG_TBL_CMD = 16'h0020;
  localparam logic [15:0] REG_TBL_INDEX = 16'h0024;
  localparam logic [15:0] REG_TBL_STATUS = 16'h0028;
  localparam logic [15:0] REG_TBL_DATA = 16'h0030;
  localparam logic [15:0] REG_LDROP_COUNT = 16'h0050;
  localparam logic [15:0] REG_CORR_COUNT = 16'h0054;
  localparam logic [15:0] REG_SKIP_COUNT = 16'h005C;
  localparam logic [15:0] REG_COUNTERS = 16'h0040;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_ABORTED = 4;

  localparam int TABLE_CONTEXT = 0;
  localparam int TABLE_FDB = 1;
  localparam int TABLE_HEAD = 2;
  localparam int TABLE_NODE = 3;

  localparam int LATENCY_LIMIT = 16;
  localparam int SWEEP_CYCLES = 256;
  localparam int SPARE_SESSION = 1900;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic ing_valid = 1'b0;
  wire ing_ready;
  logic [191:0] ing_data = '0;
  wire egr_valid;
  logic egr_ready = 1'b0;
  wire [63:0] egr_data;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  logic [15:0] s_axil_araddr = '0;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire irq;
  wire reg_clk;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  ebr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .irq(irq),
    .reg_clk(reg_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns = 1.0;

  `include "ebr_tb_checks.svh"
  `include "ebr_tb_axi.svh"
  `include "ebr_tb_case.svh"
  `include "ebr_tb_tests.svh"

  // Gate timing is seen only inside the design. The gate cells keep their
  // names in the RTL and in the mutant runs' flat netlist, the gates' inputs
  // only in the RTL, and the gate-level netlists have neither.
`ifdef EBR_GATE_CHECKS
  `include "ebr_tb_gates.svh"
`endif
`ifdef EBR_GATE_INPUT_CHECKS
  `include "ebr_tb_gate_inputs.svh"
  `include "ebr_tb_rtl_checks.svh"
`endif
`ifdef EBR_LATENCY_CHECKS
  `include "ebr_tb_latency.svh"
`endif

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // watchdog
  int watchdog_cycles = 400000;

  initial begin
    #1;
    repeat (watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
    finish_run();
  end

  // test selection
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
      finish_run();
    end
    load_case();
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "flood": test_flood();
      "long_list": test_long_list();
      "order": test_order();
      "ecc": test_ecc();
      "fdb": test_fdb();
      "regs": test_regs();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "both_reset": test_both_reset();
      "latency": test_latency();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drain(20000);
    repeat (100) @(negedge clk);
    if (outstanding != 0)
      fail($sformatf("%0d headers still outstanding at the end", outstanding));
    $display("run %s: %0d headers, %0d descriptors, %0d cycles, unicast latency checked on %0d descriptors (at most %0d)",
             test_name, accepted_total, delivered_total, cycle, latency_count, latency_max);
`ifdef EBR_GATE_CHECKS
    report_gates();
`endif
    finish_run();
  end

endmodule

`ifdef EBR_GATE_CHECKS
`include "ebr_tb_gate_probe.svh"
`endif
