source constraints/fvs_tile_func.sdc

# Layout times scan_en as a data input, so that the shift paths into the scan
# flops' SI pins get hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en switches only in shift, whose clock is ten times slower than the
# functional one, so its paths get ten cycles for setup. Hold stays at the
# same edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
