{
  "top": "tile",
  "files": [
    "rtl/common/sync_2ff.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/tile/tile_router_input.sv",
    "rtl/tile/tile_router_alloc.sv",
    "rtl/tile/tile_router_output.sv",
    "rtl/tile/tile_router.sv",
    "rtl/tile/tile_bufmgr_receive.sv",
    "rtl/tile/tile_bufmgr_send.sv",
    "rtl/tile/tile_bufmgr.sv",
    "rtl/tile/tile_mac_buffer.sv",
    "rtl/tile/tile_mac.sv",
    "rtl/tile/tile_bank.sv",
    "rtl/tile/tile_core_regfile.sv",
    "rtl/tile/tile_core_decode.sv",
    "rtl/tile/tile_core.sv",
    "rtl/tile/tile_ring_node.sv",
    "rtl/tile/tile_regs.sv",
    "rtl/tile/tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "bench": {
    "top": "tile_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_256x32.v",
      "model/tile_model_pkg.sv",
      "tb/tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=mac +seed=3",
      "+test=turn +seed=4",
      "+test=b2b +seed=5",
      "+test=core_mac +seed=6",
      "+test=rst_clk +seed=7",
      "+test=rst_ring +seed=8",
      "+test=short_pulse +seed=9",
      "+test=crossing +seed=10",
      "+test=buffer_full +seed=11",
      "+test=regs_drops +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tile_model_pkg.sv",
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["constraints/tile.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
