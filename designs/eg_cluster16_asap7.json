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
    "rtl/eg_cluster.sv"
  ],
  "inc": [],
  "defines": [
    "EG_KIT_ASAP7",
    "EG_NUM_ETA=16"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "+case=workload +kit=asap7 +pclk_ns=5.0 +figures",
      "+case=regions_random +kit=asap7 +pclk_ns=5.0",
      "+case=regions_directed +kit=asap7 +pclk_ns=5.0",
      "+case=region_edges +kit=asap7 +pclk_ns=5.0",
      "+case=apb +kit=asap7 +pclk_ns=5.0",
      "+case=enable +kit=asap7 +pclk_ns=5.0",
      "+case=reset_single +kit=asap7 +pclk_ns=5.0",
      "+case=reset_both +kit=asap7 +pclk_ns=5.0",
      "+case=datapath +kit=asap7 +pclk_ns=5.0",
      "+case=scan +kit=asap7 +pclk_ns=5.0",
      "+case=dropped +kit=asap7 +pclk_ns=3.2",
      "+case=column_edges_cutoff +kit=asap7 +pclk_ns=5.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eg_cluster_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/eg_cluster16_asap7.mk",
    "sdc": [
      "constraints/eg_cluster_asap7_func.sdc"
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
