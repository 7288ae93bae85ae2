// Packages
rtl/common/qdec_pkg.sv
rtl/common/qdec_graph_pkg.sv

// Common wrappers
rtl/common/qdec_sync.sv
rtl/common/qdec_reset_sync.sv
rtl/common/qdec_clock_gate.sv
rtl/common/qdec_sram_256x64.sv
rtl/common/qdec_sram_128x64.sv
rtl/common/qdec_sram_256x128.sv

// Tile, with the monitor left to its model or black box
rtl/tile/qdec_ring_stage.sv
rtl/tile/qdec_vertex.sv
rtl/tile/qdec_edge.sv
rtl/tile/qdec_tile_link.sv
rtl/tile/qdec_tile_node.sv
rtl/tile/qdec_tile.sv

// Top units
rtl/top/qdec_ingress.sv
rtl/top/qdec_loader.sv
rtl/top/qdec_blossom_table.sv
rtl/top/qdec_controller.sv
rtl/top/qdec_spine_bcast.sv
rtl/top/qdec_reduce.sv
rtl/top/qdec_committer.sv
rtl/top/qdec_ring_ctrl.sv
rtl/top/qdec_top.sv
