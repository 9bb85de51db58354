set level $::env(READBACK_LEVEL)
set mode $::env(READBACK_MODE)
set corners $::env(READBACK_CORNERS)
set views [file normalize $::env(READBACK_VIEWS)]
set sdc_file [file normalize $::env(READBACK_SDC)]
set reports [file normalize $::env(READBACK_REPORTS)]
file mkdir $reports

# CORNERS
# One corner a session, as sign-off times them; or the three corners of the
# flow's final report loaded at once, as that report loads them, each a scene.
set several [expr {[llength $corners] > 1}]
if {$several} {
  define_corners {*}$corners
}
proc corner_option {corner} {
  return [expr {$::several ? [list -corner $corner] : {}}]
}

# LIBERTY
# The corner's cells, and below them the tile's view of the same corner or,
# for the tile itself, the SRAM's only view.
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach corner $corners {
  set corner_tag [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {group date} $liberty_groups {
      read_liberty {*}[corner_option $corner] $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date
    }
  }
  if {$level eq "fvs_top"} {
    read_liberty {*}[corner_option $corner] $::env(READBACK_TILE_VIEWS)/fvs_tile_$corner.lib
  } else {
    read_liberty {*}[corner_option $corner] $platform/lib/NLDM/fakeram_256x128.lib
  }
}

# PHYSICAL VIEWS
# The flow's timer links a netlist against LEF masters: it reads the kit's
# technology and cell LEF, the SRAM's, and for the top the tile's abstract as
# handed off. sta reads none.
if {[info exists ::env(READBACK_LEF)] && $::env(READBACK_LEF)} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  if {$level eq "fvs_top"} {
    read_lef $::env(READBACK_TILE_VIEWS)/fvs_tile.lef
  }
  set_thread_count 1
}

# CONSTRAINTS
# The SDC sources its common part by a path relative to the level's folder of
# the hand-off. Its port budgets count from the clock tree's mean arrival, as
# the timer sees it when the SDC is read. sta reads it after the SPEF, as
# sign-off does. The flow's final report reads it with the routed database,
# before extraction and without wires, and so does the flow's timer here.
proc read_constraints {} {
  set ::clock_tree_built 1
  cd $::views
  read_sdc $::sdc_file
}
set sdc_first [expr {[info exists ::env(READBACK_SDC_FIRST)] && $::env(READBACK_SDC_FIRST)}]

# NETLIST AND PARASITICS
read_verilog $views/$level.v
link_design $level
if {$sdc_first} {
  read_constraints
}
foreach corner $corners {
  read_spef {*}[corner_option $corner] $views/$level.spef
}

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
if {!$sdc_first} {
  read_constraints
}

# WORST SLACK
# A line for each corner; with several loaded, each is its scene.
foreach corner $corners {
  set scene [expr {$several ? [list -scenes $corner] : {}}]
  foreach {side label} {max setup min hold} {
    set worst none
    foreach path [find_timing_paths -path_delay $side {*}$scene -group_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    set failing [llength [find_timing_paths -path_delay $side {*}$scene -group_path_count 100000 -slack_max 0]]
    set figure($label) [expr {$worst eq "none" ? "none" : [format %.2f $worst]}]
    set ends($label) $failing
  }
  puts "readback $level $mode $corner: setup $figure(setup) ps, hold $figure(hold) ps,\
    $ends(setup) and $ends(hold) failing ends"
}

set name ${level}_${mode}_[join $corners _]
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/${name}_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/${name}_paths.rpt
