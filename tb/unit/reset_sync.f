tb/models/INVx1_ASAP7_75t_L.sv
tb/models/AO22x1_ASAP7_75t_L.sv
rtl/common/qdec_reset_sync.sv
tb/unit/tb_reset_sync.sv
