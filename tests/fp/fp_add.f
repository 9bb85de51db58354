../../rtl/fvs_pkg.sv
../../rtl/fp_lzc.sv
../../rtl/fp_add.sv
tb_fp_add.sv
