{
  "top": "caqueta_dsp",
  "files": [
    "rtl/caq_clock_gate.sv",
    "rtl/caq_sync.sv",
    "rtl/caq_reset_sync.sv",
    "rtl/caq_sram_bank.sv",
    "rtl/caq_sram_mop.sv",
    "rtl/caq_sram_xfer.sv",
    "rtl/caq_link.sv",
    "rtl/caq_csr.sv",
    "rtl/caq_mop_queue.sv",
    "rtl/caq_lane.sv",
    "rtl/caq_regbank.sv",
    "rtl/caq_xfer_queue.sv",
    "rtl/caq_channel.sv",
    "rtl/caq_result_reader.sv",
    "rtl/caq_xbar.sv",
    "rtl/caqueta_dsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "caqueta_dsp_tb",
    "files": [
      "tb/caqueta_dsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset",
      "+test=fir_extremes",
      "+test=ring_laps",
      "+test=contention",
      "+test=mop_runs",
      "+test=transfer_shapes",
      "+test=packets",
      "+test=arithmetic",
      "+test=handshake"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/caqueta_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Lee, Low Power Digital Signal Processor Architecture for Multiple Standard Wireless Communications, 1998"
    ]
  }
}
