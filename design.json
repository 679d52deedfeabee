{
  "top": "gemv_top",
  "files": [
    "rtl/common/gemv_clock_gate.sv",
    "rtl/common/gemv_level_sync.sv",
    "rtl/common/gemv_reset_sync.sv",
    "rtl/common/gemv_sram_256x32.sv",
    "rtl/common/gemv_sram_256x64.sv",
    "rtl/common/gemv_sync2.sv",
    "rtl/bank/gemv_bank.sv",
    "rtl/bank/gemv_bank_fill.sv",
    "rtl/bank/gemv_bank_fp_add.sv",
    "rtl/bank/gemv_bank_lane.sv",
    "rtl/bank/gemv_bank_row.sv",
    "rtl/bank/gemv_bank_scale_multiply.sv",
    "rtl/bank/gemv_bank_step.sv",
    "rtl/bank/gemv_bank_subset_sums.sv",
    "rtl/bank/gemv_bank_tables.sv",
    "rtl/top/gemv_top.sv",
    "rtl/top/gemv_top_act.sv",
    "rtl/top/gemv_top_add4.sv",
    "rtl/top/gemv_top_apb.sv",
    "rtl/top/gemv_top_control.sv",
    "rtl/top/gemv_top_fifo.sv",
    "rtl/top/gemv_top_fill.sv",
    "rtl/top/gemv_top_half_size.sv",
    "rtl/top/gemv_top_reduce.sv",
    "rtl/top/gemv_top_result.sv",
    "rtl/top/gemv_top_scale.sv",
    "rtl/top/gemv_top_sequencer.sv",
    "rtl/top/gemv_top_steps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gemv_tb",
    "files": [
      "tb/gemv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fillrate",
      "+test=shapes",
      "+test=halfload",
      "+test=backpressure",
      "+test=reconfig",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_cross",
      "+test=reset_power,reset_assert,reset_start +verilator+rand+reset+1",
      "+test=seeds"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gemv_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "gemv_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemv_top/settings.tcl",
    "sdc": [
      "constraints/gemv_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
