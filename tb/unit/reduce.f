rtl/common/qdec_pkg.sv
rtl/top/qdec_reduce.sv
tb/unit/tb_reduce.sv
