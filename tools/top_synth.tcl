lassign $argv out_dir tile_lib
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 6

# LIBRARIES
# Standard cells at the slow corner, RVT first since the first file sets the
# units, then the tile's timing view.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $tile_lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

source flow/common/dont_use.tcl

# DESIGN
# The tile is hardened on its own and stays an instance of its timing view.
read_rtl -top fvs_top -blackbox fvs_tile {*}$sources

# The spine stations stay modules, so that layout finds all their cells by
# name and places them beside their tile columns.
set_keep_hierarchy {*station*}

# Registers keep their names and values so that the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff constraints/fvs_top_func.sdc

# SYNTHESIS
# The estimate of the layout gets the SDC's late derate and the buffer trees
# that layout builds for registers of wide fan-out. Without them synthesis
# tuned the paths to an estimate about 90 ps kinder than its own timing.
# One tree clocks registers up to 700 um apart, and the routed top showed
# 84 ps between neighbouring spine stations against the wave-speed merge, so
# paths between registers are also charged half of the estimated tree (about
# 80 ps) as skew.
set_layout_estimate -figures {derate 0.05 pin_trees 8 skew 0.5}
synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 10 > $out_dir/checks.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/fvs_top.v
