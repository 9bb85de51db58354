set timing_corners {slow fast typical}
source flow/tile/load.tcl
source flow/tile/settings.tcl
source flow/tile/reports.tcl
set ::clock_tree_built 1
open_stage 5_2_route

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final
write_def $tile_dir/final.def
write_verilog $tile_dir/final.v

# ROUTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $tile_dir/final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $tile_dir/final.spef
}
report_stage 6_final
report_clock_tree 6_final
set census_report $tile_dir/reports/6_final_census.rpt
source flow/tile/census.tcl
detailed_route -check_only -output_drc $tile_dir/reports/6_final_drc.rpt
