{
  "top": "bitonto_itc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/lane_buffer.sv",
    "rtl/noc_ingress.sv",
    "rtl/realign.sv",
    "rtl/voter.sv",
    "rtl/compactor.sv",
    "rtl/seed_store.sv",
    "rtl/decompressor.sv",
    "rtl/noc_egress.sv",
    "rtl/mbist.sv",
    "rtl/sequencer.sv",
    "rtl/bitonto_itc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bitonto_itc_tb",
    "files": [
      "tb/bitonto_itc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=faults",
      "+test=stalls",
      "+test=config",
      "+test=reset",
      "+test=errors",
      "+test=mbist",
      "+test=order",
      "+test=expiry_flits",
      "+test=after_expiry,expiry_write",
      "+test=two_endings",
      "+test=stale_decode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/controller.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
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
    "documents": []
  }
}
