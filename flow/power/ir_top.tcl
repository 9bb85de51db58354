set timing_corners typical
source flow/common/libraries.tcl
read_lef $::env(IR_TILE_LEF)
read_liberty $::env(IR_TILE_LIB)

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

# TILE POWER
# Every tile draws the tile's virus power, its SRAMs at the estimate.
set tile_watts [expr {$::env(IR_TILE_MW) * 1e-3}]
set tiles 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(IR_TILE_MASTER)} {
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_watts
    incr tiles
  }
}
puts "tile power: $tiles tiles at $::env(IR_TILE_MW) mW"
report_power -digits 4

# DROP
# The analysis reports instance pins only, so each net's network is also
# written as a deck, whose solution gives the voltage where the top feeds a
# tile.
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
set out_dir $::env(IR_OUT)
file mkdir $out_dir
foreach net {VDD VSS} {
  set sources $::env(IR_FEEDS)/top_$net.vsrc
  analyze_power_grid -net $net -vsrc $sources -voltage_file $out_dir/top_$net.csv
  write_pg_spice -net $net -vsrc $sources $out_dir/top_$net.sp
}
