{
  "top": "bipred_eval",
  "files": [
    "rtl/bi_average.sv",
    "rtl/clock_gate.sv",
    "rtl/cost_accumulate.sv",
    "rtl/cu_control.sv",
    "rtl/interp_fetch.sv",
    "rtl/interp_filter.sv",
    "rtl/interp_pack.sv",
    "rtl/link_skid.sv",
    "rtl/orig_store.sv",
    "rtl/pair_issue.sv",
    "rtl/pred_store.sv",
    "rtl/rank_three.sv",
    "rtl/result_out.sv",
    "rtl/ring_node.sv",
    "rtl/ring_sync.sv",
    "rtl/satd_4x4.sv",
    "rtl/slot_board.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_bit.sv",
    "rtl/tap_filter.sv",
    "rtl/window_store.sv",
    "rtl/bipred_eval.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bipred_eval_tb",
    "files": [
      "tb/ring_master.sv",
      "tb/link_source.sv",
      "tb/result_check.sv",
      "tb/bipred_eval_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_regs",
      "+test=kills",
      "+test=window_rules",
      "+test=sparse",
      "+test=corner_values",
      "+test=backpressure",
      "+test=limit_timing +ring_period_ns=20"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bipred_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/drivers.sdc",
      "constraints/func_timing.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cu",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Novel Reconfigurable Low Power Distributed Arithmetic Architecture for Multimedia Applications"
    ]
  }
}
