set level $::env(READBACK_LEVEL)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set views [file normalize $::env(READBACK_VIEWS)]
set sdc_file [file normalize $::env(READBACK_SDC)]
set reports [file normalize $::env(READBACK_REPORTS)]
file mkdir $reports

# LIBERTY
# The corner's cells, and below them the tile's view of the same corner or,
# for the tile itself, the SRAM's only view. No LEF is read.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set liberty_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {RVT LVT SLVT} {
  foreach {group date} $liberty_groups {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date
  }
}
if {$level eq "fvs_top"} {
  read_liberty $::env(READBACK_TILE_VIEWS)/fvs_tile_$corner.lib
} else {
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}

# NETLIST AND PARASITICS
read_verilog $views/$level.v
link_design $level
read_spef $views/$level.spef

# Drivers without parasitics are allowed only where nothing loads them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
  set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $name]]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
  }
}
puts "readback parasitics: $bare loaded drivers without"

# CONSTRAINTS
# Read after the SPEF, once the tree is built, as the flow's final report
# reads them. The SDC sources its common part by a path relative to the
# level's folder of the hand-off.
set ::clock_tree_built 1
cd $views
read_sdc $sdc_file

# WORST SLACK
foreach {side label} {max setup min hold} {
  set worst none
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -slack_max 0]]
  set figure($label) [expr {$worst eq "none" ? "none" : [format %.2f $worst]}]
  set ends($label) $failing
}
puts "readback $level $mode $corner: setup $figure(setup) ps, hold $figure(hold) ps,\
  $ends(setup) and $ends(hold) failing ends"

report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/${level}_${mode}_${corner}_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/${level}_${mode}_${corner}_paths.rpt
