set timing_corners {slow fast}
source flow/top/load.tcl
source flow/top/settings.tcl
source flow/top/reports.tcl
open_stage 3_place

# CLOCK TREE
# One tree for both the tiles and the top's registers. The builder takes the
# tiles' insertion delays from their timing views and clocks the tiles' pins
# that much ahead of the column and the stations.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# PORT BUDGETS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $top_sdc
estimate_parasitics -placement
report_stage 4_cts_tree
report_clock_tree 4_cts_tree

# REPAIR
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 4_cts
report_clock_tree 4_cts

global_connect
save_stage 4_cts
