{
  "top": "tamega_alf",
  "files": [
    "rtl/tamega_pkg.sv",
    "rtl/cfg_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/core_reset.sv",
    "rtl/esao.sv",
    "rtl/fold.sv",
    "rtl/lane.sv",
    "rtl/lane_seq.sv",
    "rtl/res_if.sv",
    "rtl/ring.sv",
    "rtl/ring_reset.sv",
    "rtl/smp_if.sv",
    "rtl/solver.sv",
    "rtl/solver_esao.sv",
    "rtl/solver_fit.sv",
    "rtl/solver_mac.sv",
    "rtl/solver_recip.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_2ff.sv",
    "rtl/tamega_alf.sv",
    "rtl/win.sv",
    "rtl/win_fetch.sv",
    "rtl/win_fifo.sv",
    "rtl/win_pack.sv",
    "rtl/win_step.sv",
    "rtl/win_taps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tamega_alf_tb",
    "files": [
      "tb/tamega_alf_tb.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/icg_asap7.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=one_ctu",
      "+test=edge",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=config_update",
      "+test=malformed",
      "+test=flat",
      "+test=large_small",
      "+test=wide"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tamega_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
