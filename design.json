{
  "top": "qnt",
  "files": [
    "rtl/qnt_pkg.sv",
    "rtl/qnt.sv",
    "rtl/qnt_cand_buf.sv",
    "rtl/qnt_cfg_rx.sv",
    "rtl/qnt_clock_gate.sv",
    "rtl/qnt_coef_in.sv",
    "rtl/qnt_cost.sv",
    "rtl/qnt_east.sv",
    "rtl/qnt_lane.sv",
    "rtl/qnt_level_buf.sv",
    "rtl/qnt_qp_tracker.sv",
    "rtl/qnt_read_ctrl.sv",
    "rtl/qnt_reset_sync.sv",
    "rtl/qnt_ring.sv",
    "rtl/qnt_select.sv",
    "rtl/qnt_sram_256x64.sv",
    "rtl/qnt_sram_64x256.sv",
    "rtl/qnt_sync2.sv",
    "rtl/qnt_weight.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6734,
      "target_ns": 0.6734
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "qnt_tb",
    "files": [
      "model/qnt_model_pkg.sv",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_64x256.v",
      "tb/qnt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=qp",
      "+test=bank",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=malformed",
      "+test=smallblocks",
      "+test=ties"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/qnt_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/qnt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_candidate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
