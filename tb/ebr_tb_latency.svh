  // bank ports and bank state, by their RTL names
  wire [3:0] bank_request = dut.req_valid;
  wire [7:0] bank_kind = dut.req_kind;
  wire [19:0] bank_tag = dut.req_tag;
  wire [3:0] bank_result = dut.rsp_valid & ~dut.rsp_table;
  wire [19:0] bank_result_tag = dut.rsp_tag;
  wire [3:0] bank_queued = ~{dut.u_bank3.queue_empty, dut.u_bank2.queue_empty, dut.u_bank1.queue_empty,
                             dut.u_bank0.queue_empty};
  wire [3:0] bank_dirty = {dut.u_bank3.dirty_any, dut.u_bank2.dirty_any, dut.u_bank1.dirty_any,
                           dut.u_bank0.dirty_any};
  wire credit_stall = dut.u_req_xbar.head_valid && !dut.u_req_xbar.credit_ok[dut.u_req_xbar.head_bank]
                      && !dut.u_req_xbar.table_go;

  int unsigned tag_handle [32];
  longint bank_request_last [4] = '{default: -100};
  int unsigned bank_lookup_waiting [4];
  bit bank_lookup_arrived [4] = '{default: 1'b0};
  longint credit_stall_last = -100;

  longint lookup_cycle [int unsigned];
  int lookup_bank [int unsigned];
  bit lookup_conflict [int unsigned];
  bit lookup_stalled [int unsigned];
  longint result_cycle [int unsigned];

  int left_out_bank = 0;
  int left_out_session = 0;
  int left_out_egress = 0;
  int left_out_credits = 0;

  // A lookup is covered when no other request reached its bank in the four
  // cycles before it, and when neither a queued request nor an undrained
  // write of that bank stands in front of it as it reaches the arbiter.
  always @(negedge clk) begin
    if (rst_n && dut.u_classifier.entry_valid)
      tag_handle[dut.u_classifier.entry_tag] = dut.u_classifier.entry_handle;
    if (credit_stall)
      credit_stall_last = cycle;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_lookup_arrived[bank]) begin
        if (bank_dirty[bank])
          lookup_conflict[bank_lookup_waiting[bank]] = 1'b1;
        bank_lookup_arrived[bank] = 1'b0;
      end
      if (bank_request[bank]) begin
        if (bank_kind[2*bank +: 2] == 2'd0) begin
          int unsigned handle;
          handle = tag_handle[bank_tag[5*bank +: 5]];
          lookup_cycle[handle] = cycle;
          lookup_bank[handle] = bank;
          lookup_conflict[handle] = cycle - bank_request_last[bank] <= 4 || bank_queued[bank];
          lookup_stalled[handle] = header_accepted.exists(handle) && credit_stall_last >= header_accepted[handle];
          bank_lookup_waiting[bank] = handle;
          bank_lookup_arrived[bank] = 1'b1;
        end
        bank_request_last[bank] = cycle;
      end
      if (bank_result[bank])
        result_cycle[tag_handle[bank_result_tag[5*bank +: 5]]] = cycle;
    end
  end

  // called for every unicast descriptor taken at the egress
  function automatic void judge_latency(input int unsigned handle, input logic [63:0] data, input longint seen);
    int latency = int'(seen - header_accepted[handle]) + 1;
    if (!lookup_cycle.exists(handle) || !result_cycle.exists(handle)) begin
      fail($sformatf("unicast with no lookup or no bank result seen: %s", describe(data)));
      return;
    end
    if (lookup_conflict[handle])
      left_out_bank++;
    else if (!header_alone[handle])
      left_out_session++;
    else if (egress_low_last >= result_cycle[handle])
      left_out_egress++;
    else if (lookup_stalled[handle])
      left_out_credits++;
    else begin
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("unicast latency %0d cycles over %0d: %s, lookup at bank %0d in cycle %0d, result in cycle %0d",
                       latency, LATENCY_LIMIT, describe(data), lookup_bank[handle],
                       lookup_cycle[handle] - header_accepted[handle],
                       result_cycle[handle] - header_accepted[handle]));
    end
    lookup_cycle.delete(handle);
    lookup_bank.delete(handle);
    lookup_conflict.delete(handle);
    lookup_stalled.delete(handle);
    result_cycle.delete(handle);
  endfunction

  final
    $display("- unicast latency: %0d judged, left out %0d for a bank conflict, %0d behind an older header of the session, %0d for egr_ready low, %0d behind a credit stall",
             latency_count, left_out_bank, left_out_session, left_out_egress, left_out_credits);
