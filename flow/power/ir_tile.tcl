set timing_corners typical
source flow/common/libraries.tcl
source flow/power/groups.tcl

# LAYOUT, CONSTRAINTS AND ACTIVITY
set layout $::env(IR_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)
read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)
report_activity_annotation

# SRAM POWER
# Each SRAM draws the estimate for an access every cycle in place of its
# Liberty power.
set sram_watts [expr {$::env(IR_SRAM_MW) * 1e-3}]
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts
    incr srams
  }
}
report_power -digits 4

# The tile's power for the top: its standard cells as simulated and its SRAMs
# at the estimate.
set cells [dict get [power_groups] cells]
set tile [expr {$cells + $srams * $sram_watts}]
set out [open $::env(IR_POWER_REPORT) w]
puts $out "power cells $cells"
puts $out "power srams [expr {$srams * $sram_watts}]"
puts $out "power tile $tile"
close $out
puts [format "tile power: standard cells %.3f mW, %d SRAMs at %.2f mW, %.3f mW" \
  [expr {$cells * 1e3}] $srams $::env(IR_SRAM_MW) [expr {$tile * 1e3}]]

# DROP AT EACH PLACEMENT
# A placement is a pair of source files, one a net, named PLACEMENT_NET.vsrc,
# and placements.txt lists the placements.
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
set out_dir $::env(IR_OUT)
file mkdir $out_dir
set list [open $::env(IR_FEEDS)/placements.txt]
set placements [split [string trim [read $list]]]
close $list
foreach placement $placements {
  foreach net {VDD VSS} {
    set sources $::env(IR_FEEDS)/${placement}_$net.vsrc
    puts "ir: $placement $net from [file tail $sources]"
    analyze_power_grid -net $net -vsrc $sources -voltage_file $out_dir/${placement}_$net.csv
  }
}
