-f tb/unit/tile_rtl.f
rtl/common/qdec_sram_128x64.sv
tb/models/fakeram7_128x64.sv
rtl/top/qdec_blossom_table.sv
rtl/top/qdec_controller.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/unit/controller_tb.sv
