rtl/common/qdec_reset_sync.sv
tb/unit/tb_reset_sync.sv
