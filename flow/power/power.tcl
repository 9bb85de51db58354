set timing_corners typical
source flow/common/libraries.tcl
source flow/power/groups.tcl

# NETLIST, CONSTRAINTS AND PARASITICS
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set annotated 0
set unannotated 0
foreach {source count} $annotation {
  if {$source eq "unannotated"} {
    set unannotated $count
  } else {
    incr annotated $count
  }
}

# POWER
report_power -digits 4
set totals [power_groups]
set cells [dict get $totals cells]
set macros [dict get $totals Macro]

set out [open $::env(POWER_REPORT) w]
puts $out "power cells $cells"
puts $out "power macros $macros"
puts $out "power total [dict get $totals Total]"
puts $out "power activity_pins [expr {$annotated + $unannotated}]"
puts $out "power annotated_pins $annotated"
close $out
puts [format "standard cells %.3f mW, macros %.3f mW, %d of %d pins annotated" \
  [expr {$cells * 1e3}] [expr {$macros * 1e3}] $annotated [expr {$annotated + $unannotated}]]
