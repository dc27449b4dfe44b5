{
  "top": "eg_cluster",
  "files": [
    "build/grade1250/src/rtl/eg_cluster_pkg.sv",
    "build/grade1250/src/rtl/eg_clock_gate.sv",
    "build/grade1250/src/rtl/eg_sync2.sv",
    "build/grade1250/src/rtl/eg_reset_sync.sv",
    "build/grade1250/src/rtl/eg_control.sv",
    "build/grade1250/src/rtl/eg_apb.sv",
    "build/grade1250/src/rtl/eg_tables.sv",
    "build/grade1250/src/rtl/eg_row_pipeline.sv",
    "build/grade1250/src/rtl/eg_window_sum.sv",
    "build/grade1250/src/rtl/eg_local_max.sv",
    "build/grade1250/src/rtl/eg_iso_sum.sv",
    "build/grade1250/src/rtl/eg_selector.sv",
    "build/grade1250/src/rtl/eg_calib.sv",
    "build/grade1250/src/rtl/eg_cut.sv",
    "build/grade1250/src/rtl/eg_cluster.sv"
  ],
  "inc": [],
  "defines": [
    "EG_KIT_ASAP7",
    "EG_NUM_ETA=16"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/grade1250/src/tb/eg_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/grade1250/src/tests/cases"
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
      "+case=dropped +kit=asap7 +pclk_ns=2.56",
      "+case=column_edges_cutoff +kit=asap7 +pclk_ns=5.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/grade1250/src/model/eg_cluster_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/eg_cluster16_1250_asap7.mk",
    "sdc": [
      "constraints/grade1250/eg_cluster_func.sdc"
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
