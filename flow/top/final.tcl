set timing_corners {slow fast typical}
source flow/top/load.tcl
source flow/top/settings.tcl
source flow/top/reports.tcl
set ::clock_tree_built 1
open_stage 5_2_route

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final
write_def $top_dir/final.def
write_verilog $top_dir/final.v

# ROUTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_dir/final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $top_dir/final.spef
}
report_stage 6_final
report_clock_tree 6_final
detailed_route -check_only -output_drc $top_dir/reports/6_final_drc.rpt
puts "drc: [llength [regexp -all -inline -line {^violation type} [exec cat $top_dir/reports/6_final_drc.rpt]]] violations after routing"
