set timing_corners {slow fast}
source flow/tile/load.tcl
source flow/tile/settings.tcl
source flow/tile/reports.tcl
open_stage 3_place

set block [ord::get_db_block]

# SRAM CLOCK GATES
# Each SRAM is clocked through a clock gate of its own, which the placer
# leaves near its enable logic. The gate moves beside the SRAM's clock pin and
# gets the drive for the pin's 25 fF, so that the edge there stays sharp. The
# SRAMs stay connected while the tree is built: behind their gates they are
# sinks of the register tree, balanced with the registers. Taken off the
# clock, the gates became plain sinks and the SRAMs came 100 ps late.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
  lassign [$pin getAvgXY] found x y
  $gate setLocation $x $y
}
detailed_placement

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# PORT BUDGETS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $tile_sdc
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
set census_report $tile_dir/reports/4_cts_census.rpt
source flow/tile/census.tcl

global_connect
save_stage 4_cts
