{
  "top": "qdec_tile",
  "files": [
    "rtl/common/qdec_pkg.sv",
    "rtl/common/qdec_graph_pkg.sv",
    "rtl/common/qdec_sync.sv",
    "rtl/common/qdec_clock_gate.sv",
    "rtl/tile/tile_monitor.sv",
    "rtl/tile/qdec_ring_stage.sv",
    "rtl/tile/qdec_vertex.sv",
    "rtl/tile/qdec_edge.sv",
    "rtl/tile/qdec_tile_node.sv",
    "rtl/tile/qdec_tile_link.sv",
    "rtl/tile/qdec_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "qdec_tb",
    "instance": "dut.u_tile0",
    "files": [
      "rtl/common/qdec_reset_sync.sv",
      "rtl/common/qdec_sram_256x64.sv",
      "rtl/common/qdec_sram_128x64.sv",
      "rtl/common/qdec_sram_256x128.sv",
      "rtl/top/qdec_ingress.sv",
      "rtl/top/qdec_loader.sv",
      "rtl/top/qdec_blossom_table.sv",
      "rtl/top/qdec_controller.sv",
      "rtl/top/qdec_spine_bcast.sv",
      "rtl/top/qdec_reduce.sv",
      "rtl/top/qdec_committer.sv",
      "rtl/top/qdec_ring_ctrl.sv",
      "rtl/top/qdec_top.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/qdec_tb_pkg.sv",
      "tb/qdec_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed +short",
      "+test=sustained",
      "+test=workload +short",
      "+test=backpressure +short",
      "+test=reset_core +short",
      "+test=reset_ring +short",
      "+test=reset_both +short",
      "+test=ring_apply +short +sweep_step=1 +probe_every=1",
      "+test=overflow +short",
      "+test=stream +short",
      "+test=monitor",
      "+test=directed +case=bench_survivors"
    ]
  },
  "spec": "doc/",
  "model": "model/",
  "macros": ["tile_monitor"],
  "platform": "asap7",
  "flow": {"config": "flow/tile", "sdc": ["constraints/qdec_tile.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
