rtl/common/qdec_pkg.sv
rtl/common/qdec_graph_pkg.sv
tb/models/INVx1_ASAP7_75t_L.sv
tb/models/AO22x1_ASAP7_75t_L.sv
rtl/common/qdec_reset_sync.sv
rtl/common/qdec_sram_256x64.sv
tb/models/fakeram_256x64.sv
rtl/top/qdec_ingress.sv
rtl/top/qdec_loader.sv
tb/unit/tb_ingress_loader.sv
