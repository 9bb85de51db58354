source flow/top/load.tcl
source flow/top/settings.tcl
source flow/top/reports.tcl
source flow/top/scan.tcl
open_stage 2_3_pdn

# SCAN CHAINS
# A first placement without timing gives the flops the places that the chains
# follow. The placement below starts again with the chains' nets.
fence_cells $station_pattern
global_placement -density $place_density
stitch_top_chains $scan_chains $scan_band $top_dir/scan_chains.txt

# PORT BUFFERS
buffer_ports -inputs -outputs
fence_cells $station_pattern

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# The fences are lifted once the netlist's cells are spread. The placer and
# the repair steps treat a fence as closed to every other cell, and the
# buffers that repair adds need the spine and the column alike.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# REPAIR
estimate_parasitics -placement
repair_design
foreach tie {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
  repair_tie_fanout -separation $tie_separation $tie
}

# The spine's long nets get their repeaters here, from timing. repair_design
# alone strings weak slew buffers along them, about 100 ps each.
repair_timing -setup -setup_margin $place_setup_margin

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 3_place
puts "place: [format %.1f [sta::worst_slack -max]] ps worst setup slack"

global_connect
save_stage 3_place
