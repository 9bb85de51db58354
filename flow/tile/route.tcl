set timing_corners {slow fast}
source flow/tile/load.tcl
source flow/tile/settings.tcl
source flow/tile/reports.tcl
set ::clock_tree_built 1
open_stage 4_cts

set reports $tile_dir/reports

# GLOBAL ROUTE
# A route that ends with overflow is kept for a look at its congestion map,
# and the stage stops before detailed routing.
proc route_globally {reports name} {
  global tile_dir
  set failed [catch {
    global_route -guide_file $tile_dir/route.guide -congestion_report_file $reports/${name}_congestion.rpt
  } message]
  if {$failed} {
    save_stage ${name}_overflow
    error "global route: $message; see $reports/${name}_congestion.rpt"
  }
}
route_globally $reports 5_1_grt
estimate_parasitics -global_routing
report_stage 5_1_grt_first

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
report_clock_tree 5_1_grt
set census_report $tile_dir/reports/5_1_grt_census.rpt
source flow/tile/census.tcl
save_stage 5_1_grt

# GATE
# Detailed routing starts only once global routing has no overflow, which the
# incremental route above would have refused, and timing is nearly met.
set setup_path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
set hold_path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
set setup_slack [sta::time_sta_ui [$setup_path slack]]
set hold_slack [sta::time_sta_ui [$hold_path slack]]
if {$setup_slack < $route_gate_setup || $hold_slack < $route_gate_hold} {
  error [format "global route: setup %.1f ps, hold %.1f ps, beyond the gate of %.0f and %.0f ps" \
    $setup_slack $hold_slack $route_gate_setup $route_gate_hold]
}

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -or_seed $route_seed
save_stage 5_2_route
