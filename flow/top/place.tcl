source flow/top/load.tcl
source flow/top/settings.tcl
open_stage 2_3_pdn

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

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $top_dir/reports/place.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report
report_design_area >> $report
puts "place: [format %.1f [sta::worst_slack -max]] ps worst setup slack"

save_stage 3_place
