rtl/common/qdec_pkg.sv
rtl/common/qdec_graph_pkg.sv
rtl/common/qdec_sync.sv
tb/models/INVx1_ASAP7_75t_L.sv
tb/models/AO22x1_ASAP7_75t_L.sv
rtl/common/qdec_reset_sync.sv
rtl/common/qdec_clock_gate.sv
rtl/common/qdec_sram_256x64.sv
rtl/common/qdec_sram_256x128.sv
rtl/tile/tile_monitor.sv
rtl/tile/qdec_ring_stage.sv
rtl/tile/qdec_vertex.sv
rtl/tile/qdec_edge.sv
rtl/tile/qdec_tile_link.sv
rtl/tile/qdec_tile_node.sv
rtl/tile/qdec_tile.sv
rtl/top/qdec_ingress.sv
rtl/top/qdec_loader.sv
rtl/top/qdec_spine_bcast.sv
rtl/top/qdec_reduce.sv
rtl/top/qdec_committer.sv
rtl/top/qdec_ring_ctrl.sv
rtl/top/qdec_top.sv
tb/unit/spine_controller.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
tb/unit/tb_spine.sv
