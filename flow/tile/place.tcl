source flow/tile/load.tcl
source flow/tile/settings.tcl
source flow/tile/scan.tcl
source flow/tile/reports.tcl
open_stage 2_4_pins

set block [ord::get_db_block]

# PADDING
foreach {pattern left right} $place_padding {
  set_placement_padding -instances [get_cells -hierarchical $pattern] -left $left -right $right
}

# SCAN CHAINS
# A first placement without timing gives the flops the places that the chains
# follow. The placement below starts again with the chains' nets.
global_placement -density $place_density
stitch_scan_chains $scan_chains $scan_band $tile_dir/scan_chains.txt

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
report_stage 3_place
set census_report $tile_dir/reports/3_place_census.rpt
source flow/tile/census.tcl

global_connect
save_stage 3_place
write_def $tile_dir/3_place.def
