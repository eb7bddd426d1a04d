{
  "top": "bank_partition",
  "files": [
    "rtl/cancrinite_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/bank_queue.sv",
    "rtl/bank_rmw.sv",
    "rtl/clear_sequencer.sv",
    "rtl/bank.sv",
    "rtl/bank_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cancrinite_bf_tb",
    "files": [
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
      "rtl/cancrinite_bf.sv",
      "tb/cancrinite_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directed",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=clear",
      "+test=backpressure",
      "+test=registers",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bloom_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/bank_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
