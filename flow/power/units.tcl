set timing_corners typical
source flow/common/libraries.tcl

# NETLIST, CONSTRAINTS, PARASITICS AND ACTIVITY
read_verilog $::env(UNITS_NETLIST)
link_design $::env(UNITS_DESIGN)
read_sdc $::env(UNITS_SDC)
read_spef $::env(UNITS_SPEF)
read_saif -scope $::env(UNITS_SCOPE) $::env(UNITS_SAIF)
report_activity_annotation

# POWER OF EVERY INSTANCE
set out_dir $::env(UNITS_OUT)
file mkdir $out_dir
set cells [get_cells *]
report_power -instances $cells -digits 8 -format json > $out_dir/instances.json

# MASTERS
set out [open $out_dir/masters.txt w]
foreach cell $cells {
  puts $out "[get_full_name $cell] [get_property $cell ref_name]"
}
close $out
puts "units: [llength $cells] instances written to $out_dir"
