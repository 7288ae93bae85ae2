rtl/common/qdec_sync.sv
rtl/common/qdec_reset_sync.sv
rtl/top/qdec_ring_ctrl.sv
tb/unit/tb_ring_ctrl.sv
