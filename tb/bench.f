// Design
-f rtl/files.f

// Kit cells instantiated in the RTL
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/INVx1_ASAP7_75t_L.sv
tb/models/AO22x1_ASAP7_75t_L.sv

// Macro models
tb/models/fakeram_256x64.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeram_256x128.sv
tb/models/tile_monitor.sv

// Bench
tb/qdec_tb_pkg.sv
tb/qdec_tb.sv
