../../rtl/fvs_pkg.sv
../../rtl/rcp_sqrt_step.sv
../../rtl/rcp_sqrt.sv
tb_rcp_sqrt.sv
