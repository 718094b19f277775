{
  "top": "wbp",
  "files": [
    "rtl/wbp_bch_pkg.sv",
    "rtl/wbp_sync.sv",
    "rtl/wbp_clock_gate.sv",
    "rtl/wbp_sram_256x128.sv",
    "rtl/wbp_sram_256x64.sv",
    "rtl/wbp_sram_32x46.sv",
    "rtl/wbp_apb.sv",
    "rtl/wbp_intake.sv",
    "rtl/wbp_slot_tracker.sv",
    "rtl/wbp_store.sv",
    "rtl/wbp_directory.sv",
    "rtl/wbp_die_queue.sv",
    "rtl/wbp_readback.sv",
    "rtl/wbp_merge.sv",
    "rtl/wbp_bch_lane.sv",
    "rtl/wbp_staging.sv",
    "rtl/wbp_output.sv",
    "rtl/wbp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wbp_tb",
    "files": [
      "tb/wbp_tb_pkg.sv",
      "tb/wbp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=late",
      "+test=whole_page",
      "+test=slots",
      "+test=credits",
      "+test=readahead",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wbp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/wbp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}