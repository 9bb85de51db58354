set timing_corners {slow fast}
source flow/top/load.tcl
source flow/top/settings.tcl
source flow/top/reports.tcl
set ::clock_tree_built 1
open_stage 4_cts

set reports $top_dir/reports

# GLOBAL ROUTE
# A route that ends with overflow is kept for a look at its congestion map,
# and the stage stops before detailed routing.
set failed [catch {
  global_route -guide_file $top_dir/route.guide -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
} message]
if {$failed} {
  save_stage 5_1_grt_overflow
  error "global route: $message; see $reports/5_1_grt_congestion.rpt"
}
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
save_stage 5_1_grt

# GATE
# Detailed routing starts only once timing on the global routes is nearly met.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < $route_gate_setup || $hold_slack < $route_gate_hold} {
  error [format "global route: setup %.1f ps, hold %.1f ps, beyond the gate of %.0f and %.0f ps" \
    $setup_slack $hold_slack $route_gate_setup $route_gate_hold]
}

# DETAILED ROUTE
# Signals stay on M1 to M7: they are routed on M2 to M7, and M1 is reached
# only inside the cells' pins.
set route_layers {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route -output_drc $reports/5_2_route_drc.rpt {*}$route_layers -or_seed $route_seed

# REPAIR ON EXTRACTED WIRES
# The routed spine came out slower than its estimate, by up to 60 ps on the
# wave-speed compares whose tile inputs carry hold buffers. A round of repair
# on extracted wires takes that back, and is kept only if it gains.
repair_routed_timing -setup_margin $grt_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -route_args $route_layers
detailed_route -check_only -output_drc $reports/5_2_route_drc.rpt
report_stage 5_2_route
save_stage 5_2_route
