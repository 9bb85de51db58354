source flow/top/load.tcl
set mode $::env(TOP_MODE)

read_verilog $top_dir/synth/fvs_top.v
link_design fvs_top
read_sdc constraints/fvs_top_$mode.sdc

report_clock_properties
report_checks -path_delay max -group_path_count 1 -format end

# Unclocked registers, ports without delays, loops and unconstrained
# endpoints all count as findings.
with_output_to_variable findings { check_setup -verbose }
puts $findings
set count [regexp -all -line {^Warning} $findings]
puts "sdc $mode: [llength [all_clocks]] clocks, $count check_setup findings"
if {$count} {
  error "check_setup found $count problems in $mode mode"
}
