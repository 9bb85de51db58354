lassign $argv out_dir
set sources [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 6

# LIBRARIES
# Standard cells at the slow corner, RVT first since the first file sets the
# units; the SRAM's typical view comes last because it counts in ns.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

source flow/common/dont_use.tcl

# DESIGN
read_rtl -top fvs_tile {*}$sources

# Lanes and the shared units stay modules, for per-module timing and counts.
# The patterns end at the module's name, so that their inner steps flatten.
set_keep_hierarchy {*lane *rcp_sqrt *slope_unit *mbist *tile_seq *tile_port}

# Registers keep their names and values so that the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/fvs_tile_func.sdc

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 10 > $out_dir/checks.rpt

# THRESHOLD VOLTAGE SHARES
set vt_counts [dict create]
set vt_total 0
foreach cell [get_cells -hierarchical *] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> vt]} {
    dict incr vt_counts $vt
    incr vt_total
  }
}
set report [open $out_dir/vt.rpt w]
dict for {vt count} $vt_counts {
  puts $report [format "%-4s %7d %6.1f %%" $vt $count [expr {100.0 * $count / $vt_total}]]
}
close $report

write_register_record $out_dir/registers.tsv
write_netlist $out_dir/fvs_tile.v
