rtl/common/qdec_sync.sv
tb/models/INVx1_ASAP7_75t_L.sv
tb/models/AO22x1_ASAP7_75t_L.sv
rtl/common/qdec_reset_sync.sv
rtl/top/qdec_ring_ctrl.sv
tb/unit/tb_ring_ctrl.sv
