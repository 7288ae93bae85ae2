-f tb/unit/tile_rtl.f
tb/models/ICGx1_ASAP7_75t_L.sv
tb/unit/tile_tb.sv
