source flow/top/load.tcl
source flow/top/settings.tcl
open_stage 3_place

# GLOBAL ROUTE
global_route -guide_file $top_dir/5_1_grt.guide \
  -congestion_report_file $top_dir/reports/congestion.rpt -allow_congestion -verbose

# REPORTS
estimate_parasitics -global_routing
set report $top_dir/reports/grt.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
puts "grt: [format %.1f [sta::worst_slack -max]] ps worst setup slack"

save_stage 5_1_grt
