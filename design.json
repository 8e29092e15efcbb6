{
  "top": "cluster",
  "files": [
    "rtl/common/sync_2ff.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/tile/*.sv",
    "rtl/cluster/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10,    "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "macros": ["tile", "fakeram_256x64", "fakeram7_256x32"],
  "bench": {
    "top": "cluster_tb",
    "files": [
      "model/tile_model_pkg.sv",
      "model/cluster_model_pkg.sv",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_256x32.v",
      "tb/cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=tree",
      "+test=pair_error",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=barrier",
      "+test=crossing",
      "+test=egress_order",
      "+test=buffer_full",
      "+test=core",
      "+test=units",
      "+test=vertical"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cluster_model_pkg.sv",
  "platform": "asap7",
  "flow": {"config": "flow/cluster/config.mk", "sdc": ["constraints/cluster.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
