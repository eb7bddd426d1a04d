{
  "top": "cancrinite_bf",
  "files": [
    "rtl/cancrinite_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/bank_queue.sv",
    "rtl/bank_rmw.sv",
    "rtl/clear_sequencer.sv",
    "rtl/bank.sv",
    "rtl/bank_partition.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/sram_128x64.sv",
    "rtl/inflight_store.sv",
    "rtl/fp_ingress.sv",
    "rtl/bank_crossbar.sv",
    "rtl/collector.sv",
    "rtl/result_egress.sv",
    "rtl/event_counters.sv",
    "rtl/clear_control.sv",
    "rtl/apb_registers.sv",
    "rtl/cancrinite_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_reset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cancrinite_bf_tb",
    "files": [
      "tb/cancrinite_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directed",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=clear",
      "+test=backpressure",
      "+test=registers",
      "+test=random +seed=2",
      "+test=snapshot_reset",
      "+test=clear_apb_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bloom_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "bank_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/cancrinite_bf/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fingerprints_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
