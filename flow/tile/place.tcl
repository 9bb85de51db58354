source flow/tile/load.tcl
source flow/tile/settings.tcl
open_stage 2_4_pins

set block [ord::get_db_block]

# PADDING
foreach {pattern left right} $place_padding {
  set_placement_padding -instances [get_cells -hierarchical $pattern] -left $left -right $right
}

# PORT BUFFERS
# buffer_ports passes over the inputs under case analysis, so those get their
# buffer by hand; sign-off wants one at every port that switches.
set port_buffer BUFx4_ASAP7_75t_R
buffer_ports -buffer_cell $port_buffer
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set first_load [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first_load getName]]} continue
  set name [regsub -all {[][]} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# REPAIR AND LEGALISATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $tile_dir/reports
report_worst_slack -max -digits 1 > $reports/place_slack.rpt
report_tns -digits 1 >> $reports/place_slack.rpt
report_worst_slack -min -digits 1 >> $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
source flow/tile/census.tcl

global_connect
save_stage 3_place
write_def $tile_dir/3_place.def
