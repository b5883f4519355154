{
  "top": "txg_req",
  "files": [
    "rtl/txg_pkg.sv",
    "rtl/txg_sram_256x128.sv",
    "rtl/txg_sram_256x64.sv",
    "rtl/txg_req_arbiter.sv",
    "rtl/txg_req_credit.sv",
    "rtl/txg_req_d2h.sv",
    "rtl/txg_req_desc_check.sv",
    "rtl/txg_req_desc_store.sv",
    "rtl/txg_req_gen.sv",
    "rtl/txg_req_retry.sv",
    "rtl/txg_req_table.sv",
    "rtl/txg_req.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.041667,
      "target_ns": 1.041667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txg_tb",
    "files": [
      "rtl/txg_sram_64x256.sv",
      "rtl/txg_slice_write.sv",
      "rtl/txg_slice_store.sv",
      "rtl/txg_slice_slots.sv",
      "rtl/txg_slice_sched.sv",
      "rtl/txg_slice_framer.sv",
      "rtl/txg_slice.sv",
      "rtl/txg_sync.sv",
      "rtl/txg_reset_sync.sv",
      "rtl/txg_top_reset.sv",
      "rtl/txg_top_h2d.sv",
      "rtl/txg_top_desc.sv",
      "rtl/txg_top_slice_buffer.sv",
      "rtl/txg_top_stock.sv",
      "rtl/txg_top_arbiter.sv",
      "rtl/txg_top_tx_out.sv",
      "rtl/txg_top_counter.sv",
      "rtl/txg_top_apb.sv",
      "rtl/txg_top_regs.sv",
      "rtl/txg_top.sv",
      "tb/txg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_req",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=retry",
      "+test=errors",
      "+test=limits",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=resets",
      "+test=engine",
      "+test=banks",
      "+test=backpressure",
      "+test=mixed"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "flow": {
    "config": null,
    "sdc": [
      "constraints/txg_req.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "model/txg_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_stream_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
