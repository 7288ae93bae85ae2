rtl/common/qdec_pkg.sv
rtl/common/qdec_graph_pkg.sv
rtl/common/qdec_clock_gate.sv
rtl/common/qdec_sync.sv
rtl/tile/tile_monitor.sv
rtl/tile/qdec_ring_stage.sv
rtl/tile/qdec_vertex.sv
rtl/tile/qdec_edge.sv
rtl/tile/qdec_tile_link.sv
rtl/tile/qdec_tile_node.sv
rtl/tile/qdec_tile.sv
