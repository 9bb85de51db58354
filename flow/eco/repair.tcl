# REPAIR OF THE ECO'S LOGIC
# Runs only where the ECO left a negative slack, on its own cells and nets.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps before repair" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
  set before [llength [[ord::get_db_block] getInsts]]
  eco_hold_start 1
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin $grt_setup_margin
  }
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  eco_legalize
  eco_hold_start 0
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "eco: repair added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"
  report_stage eco_grt_repaired
}
