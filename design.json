{
  "top": "ebr_top",
  "files": [
    "rtl/ebr_secded128_enc.v",
    "rtl/ebr_secded128_dec.v",
    "rtl/ebr_ram_way.v",
    "rtl/ebr_bank_queue.v",
    "rtl/ebr_bank_pending.v",
    "rtl/ebr_bank_decide.v",
    "rtl/ebr_bank.v",
    "rtl/ebr_ram_head.v",
    "rtl/ebr_ram_node.v",
    "rtl/ebr_repl_flood_queue.v",
    "rtl/ebr_repl_head_reader.v",
    "rtl/ebr_repl_walker.v",
    "rtl/ebr_repl_replica_queue.v",
    "rtl/ebr_repl_table.v",
    "rtl/ebr_repl.v",
    "rtl/ebr_sync.v",
    "rtl/ebr_clock_gate.v",
    "rtl/ebr_clock_reset.v",
    "rtl/ebr_root_gate.v",
    "rtl/ebr_age_timer.v",
    "rtl/ebr_regs_response_buffer.v",
    "rtl/ebr_regs.v",
    "rtl/ebr_secded39_enc.v",
    "rtl/ebr_secded39_dec.v",
    "rtl/ebr_table_engine.v",
    "rtl/ebr_fdb_hash.v",
    "rtl/ebr_ram_ctx.v",
    "rtl/ebr_ingress.v",
    "rtl/ebr_classifier.v",
    "rtl/ebr_req_xbar.v",
    "rtl/ebr_rsp_xbar.v",
    "rtl/ebr_pick_first.v",
    "rtl/ebr_reorder.v",
    "rtl/ebr_replica_buffer.v",
    "rtl/ebr_egress.v",
    "rtl/ebr_counters.v",
    "rtl/ebr_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ebr_tb",
    "files": [
      "tb/ebr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=flood",
      "+test=long_list",
      "+test=order",
      "+test=ecc",
      "+test=fdb",
      "+test=regs",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_reset",
      "+test=latency",
      "+test=both_reset +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ebr_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "ebr_bank",
    "ebr_repl"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ebr_top/config.mk",
    "sdc": [
      "constraints/ebr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_header_interval_milli",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
