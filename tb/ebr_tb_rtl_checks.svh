  // The request crossbar copies a table request in the cycle it first sees
  // tfdb_valid and uses its copy from then on. That holds only if the table
  // engine keeps tfdb_valid high and the request's fields steady until
  // tfdb_ready: checked here on the RTL names, in every run.
  wire xbar_table_seen = dut.u_req_xbar.table_seen;
  wire [154:0] xbar_table_copy = {dut.u_req_xbar.table_write, dut.u_req_xbar.table_bank, dut.u_req_xbar.table_set,
                                  dut.u_req_xbar.table_way, dut.u_req_xbar.table_tag, dut.u_req_xbar.table_data,
                                  dut.u_req_xbar.table_inject};
  wire [154:0] engine_table_request = {dut.u_req_xbar.tfdb_write, dut.u_req_xbar.tfdb_bank, dut.u_req_xbar.tfdb_set,
                                       dut.u_req_xbar.tfdb_way, dut.u_req_xbar.tfdb_tag, dut.u_req_xbar.tfdb_data,
                                       dut.u_req_xbar.tfdb_inject};
  int xbar_table_checks = 0;

  always @(negedge clk) begin
    if (rst_n && xbar_table_seen === 1'b1) begin
      xbar_table_checks++;
      if (dut.u_req_xbar.tfdb_valid !== 1'b1)
        fail("request crossbar holds a table request that the table engine no longer presents");
      else if (engine_table_request !== xbar_table_copy)
        fail("table request fields changed while the request crossbar held them");
    end
  end

  final
    $display("- table requests held by the request crossbar: %0d cycles checked", xbar_table_checks);

  // The reorder stage's egress choice assumes that entries are written at
  // most every second cycle, and that a cycle in which it holds back all but
  // the due entry is never lost while the output buffer has room.
  logic reorder_entry_last = 1'b0;
  int reorder_held_checks = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.u_reorder.entry_valid === 1'b1 && reorder_entry_last === 1'b1)
        fail("reorder entries written in two consecutive cycles");
      if (dut.u_reorder.held !== 32'd0 && dut.u_reorder.out_room === 1'b1) begin
        reorder_held_checks++;
        if (dut.u_reorder.unicast_pick !== ~dut.u_reorder.held)
          fail("reorder stage held back its entries but the due entry did not take the egress slot");
      end
    end
    reorder_entry_last = dut.u_reorder.entry_valid;
  end

  final
    $display("- reorder egress slots given to a due entry: %0d cycles checked", reorder_held_checks);
