rtl/common/qdec_pkg.sv
tb/models/INVx1_ASAP7_75t_L.sv
tb/models/AO22x1_ASAP7_75t_L.sv
rtl/common/qdec_reset_sync.sv
rtl/common/qdec_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/common/qdec_sram_256x128.sv
tb/models/fakeram_256x128.sv
rtl/top/qdec_committer.sv
tb/unit/tb_committer.sv
