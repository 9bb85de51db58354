set timing_corners {slow fast}
source flow/tile/load.tcl
source flow/tile/settings.tcl
source flow/tile/reports.tcl
source flow/eco/edit.tcl
set ::clock_tree_built 1

# START
# The routed database of the release, without its fill.
read_db $::env(ECO_START)/6_final.odb
source flow/common/layers.tcl
source flow/common/rc.tcl
read_sdc $tile_sdc
remove_fillers
eco_record_start

# EDITS
global_route -start_incremental
source $::env(ECO_EDITS)
eco_place
eco_unroute
global_route -end_incremental -congestion_report_file $tile_dir/reports/eco_grt_congestion.rpt

estimate_parasitics -global_routing
report_stage eco_grt
source flow/eco/repair.tcl

# DETAILED ROUTE
set eco_route_args [list -output_drc $tile_dir/reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -or_seed $route_seed]
detailed_route {*}$eco_route_args
source flow/eco/antennas.tcl
eco_unlock_start
eco_write_except $tile_dir/frozen_except.toml
save_stage 5_2_route
