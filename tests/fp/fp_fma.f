../../rtl/fvs_pkg.sv
../../rtl/fp_lzc.sv
../../rtl/fp_fma.sv
tb_fp_fma.sv
