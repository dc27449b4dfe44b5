{
  "top": "eg_cluster",
  "files": [
    "rtl/eg_cluster_pkg.sv",
    "rtl/eg_clock_gate.sv",
    "rtl/eg_sync2.sv",
    "rtl/eg_reset_sync.sv",
    "rtl/eg_control.sv",
    "rtl/eg_apb.sv",
    "rtl/eg_tables.sv",
    "rtl/eg_row_pipeline.sv",
    "rtl/eg_window_sum.sv",
    "rtl/eg_local_max.sv",
    "rtl/eg_iso_sum.sv",
    "rtl/eg_selector.sv",
    "rtl/eg_calib.sv",
    "rtl/eg_cut.sv",
    "rtl/eg_seu_vote.sv",
    "rtl/eg_seu_copy.sv",
    "rtl/eg_seu_tables.sv",
    "rtl/eg_seu_apb.sv",
    "rtl/eg_seu_control.sv",
    "rtl/eg_cluster.sv"
  ],
  "inc": [],
  "defines": [
    "EG_KIT_IHP",
    "EG_SEU_TMR"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.0,
      "target_ns": 6.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "eg_cluster_tb",
    "files": [
      "tb/eg_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +kit=ihp +pclk_ns=20.0 +figures",
      "+case=regions_random_edges +kit=ihp +pclk_ns=20.0",
      "+case=regions_directed +kit=ihp +pclk_ns=20.0",
      "+case=apb +kit=ihp +pclk_ns=20.0",
      "+case=enable +kit=ihp +pclk_ns=20.0",
      "+case=reset_single +kit=ihp +pclk_ns=20.0",
      "+case=reset_both +kit=ihp +pclk_ns=20.0",
      "+case=datapath +kit=ihp +pclk_ns=20.0",
      "+case=scan +kit=ihp +pclk_ns=20.0",
      "+case=dropped +kit=ihp +pclk_ns=20.0",
      "+case=cutoff +kit=ihp +pclk_ns=20.0",
      "+case=seu +kit=ihp +pclk_ns=20.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eg_cluster_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eg_cluster_ihp_seu.mk",
    "sdc": [
      "constraints/eg_cluster_ihp_seu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_region_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
