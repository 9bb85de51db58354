# CELL CENSUS
# Cells by top-level instance and by threshold voltage; taps and SRAMs apart.
set census_block [ord::get_db_block]
array unset module_cells
array unset module_area
array unset vt_cells
set logic_cells 0
set dbu [$census_block getDbUnitsPerMicron]
foreach inst [$census_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set name [string map {\\ ""} [$inst getName]]
  set slash [string first / $name]
  set module [expr {$slash < 0 ? "(top)" : [string range $name 0 [expr {$slash - 1}]]}]
  incr module_cells($module)
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set module_area($module) [expr {[info exists module_area($module)] ? $module_area($module) + $area : $area}]
  regexp {_([A-Z]+)$} [$master getName] -> vt
  incr vt_cells($vt)
  incr logic_cells
}
if {![info exists census_report]} {
  set census_report $tile_dir/reports/census.rpt
}
set census [open $census_report w]
puts $census [format "%-28s %8s %10s" instance cells area_um2]
foreach module [lsort -dictionary [array names module_cells]] {
  puts $census [format "%-28s %8d %10.1f" $module $module_cells($module) $module_area($module)]
}
puts $census [format "%-28s %8d" total $logic_cells]
puts $census ""
puts $census [format "%-28s %8s %10s" threshold cells share_pct]
foreach vt [lsort [array names vt_cells]] {
  puts $census [format "%-28s %8d %10.1f" $vt $vt_cells($vt) [expr {100.0 * $vt_cells($vt) / $logic_cells}]]
}
close $census
