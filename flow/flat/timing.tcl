set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set sdc_file constraints/fvs_top_$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc_file $::env(FLAT_SDC)
}
file mkdir $reports
set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 3}]

# LIBERTY
# The lists of the layout's libraries, for one corner. No LEF is read, so the
# design is linked for timing only and the tiles stay instances of the
# hierarchy, each with a SPEF of its own.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set liberty_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {RVT LVT SLVT} {
  foreach {group date} $liberty_groups {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# NETLISTS
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fvs_top

set tiles [get_cells -filter "ref_name == fvs_tile" *]
if {[llength $tiles] != 6} {
  error "expected six tiles linked as netlists, found [llength $tiles]"
}
set tile_prefixes [lmap tile $tiles {string cat [get_full_name $tile] /}]

# PARASITICS
# Read ahead of the SDC, whose port budgets count from the clock's arrival
# with these wires.
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# Drivers without parasitics are allowed only where nothing loads them, such
# as an adder's unused carry.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
  set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "no parasitics: [string trim $name]"
    incr bare
  }
}
puts "parasitics: [regexp -all -line {^ \S+$} $annotation] drivers without, $bare of them loaded"
if {$bare} {
  error "$bare loaded drivers have no parasitics; do the netlists and SPEF files belong together?"
}

# CLOCK SINKS
# The port budgets count from the mean clock arrival at the top's own
# registers, as they do when the tiles are macros. The port-budget helper that
# the SDC sources would count the tiles' registers too, so its list of sinks is
# narrowed each time it is sourced. The helper comes in two forms, by the
# timer that runs it (sinks, latencies).
proc in_tile {pin} {
  set name [get_full_name $pin]
  foreach prefix $::tile_prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

proc narrow_clock_sinks {} {
  if {[info procs ::clock_arrival::sinks] ne ""} {
    rename ::clock_arrival::sinks ::clock_arrival::every_sink
    proc ::clock_arrival::sinks {clock} {
      set found {}
      dict for {corner pins} [::clock_arrival::every_sink $clock] {
        dict for {pin time} $pins {
          if {![in_tile $pin]} {
            dict set found $corner $pin $time
          }
        }
      }
      return $found
    }
  }
  if {[info procs ::clock_arrival::latencies] ne ""} {
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::every_latency $skip] {
        dict for {pin corners} $pins {
          if {![in_tile $pin]} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
  }
}

rename source source_file
proc source {args} {
  set result [uplevel 1 [list source_file {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl"} {
    foreach name {every_sink every_latency} {
      if {[info procs ::clock_arrival::$name] ne ""} {
        rename ::clock_arrival::$name {}
      }
    }
    narrow_clock_sinks
  }
  return $result
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach clock {core_clk link_clk} {
  set reference [lindex [at_mean_arrival $clock] 3]
  if {$reference ne ""} {
    puts [format "port budgets of %s count from %s (%.1f ps)" $clock [get_full_name $reference] \
      [get_property $reference arrival_max_rise]]
  }
}

# The top's bound on the reset into the tiles ends at their core_rst_n pins,
# which are hierarchical here and end no path. The same bound, with the
# capture clock's latency as the top keeps it, is carried through them to the
# tiles' reset registers.
set_max_delay $tile_reset_bound -from [get_ports core_rst_n] -through [get_pins {g_tile*.u_tile/core_rst_n}]

# SLACK
# Each endpoint counts once, with its worst slack over the path groups.
proc endpoint_slacks {side} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -slack_max 0] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  return $worst
}

set failed 0
set line "flat $mode $corner:"
foreach {side label} {max setup min hold} {
  set worst none
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  set failing [endpoint_slacks $side]
  set total [tcl::mathop::+ 0.0 {*}[dict values $failing]]
  if {$worst ne "none" && $worst < 0} {
    set failed 1
  }
  set worst_text [expr {$worst eq "none" ? "none" : [format %.1f $worst]}]
  append line [format " %s worst %s ps, tns %.1f ps, %d ends;" $label $worst_text $total [dict size $failing]]
}

report_checks -path_delay max -group_path_count 20 -format end > $reports/ends.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/ends.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $reports/paths.rpt

# BOUNDARY PATHS
# Paths into the tiles pass their input pins, paths out of them their output
# pins; a path from one tile to another passes both.
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input && name != core_clk"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
set boundary [open $reports/boundary.rpt w]
foreach {side label} {max setup min hold} {
  foreach {pins direction} [list $tile_inputs into $tile_outputs from] {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 5 -sort_by_slack]
    foreach end [lrange $ends 0 4] {
      set text [format "boundary %s %s %s %s tile %8.1f ps  %s -> %s" $mode $corner $label $direction \
        [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
      puts $boundary $text
      puts $text
    }
  }
}
close $boundary
report_checks -through $tile_inputs -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/boundary_paths.rpt
report_checks -through $tile_outputs -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $reports/boundary_paths.rpt
report_checks -through $tile_inputs -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $reports/boundary_paths.rpt
report_checks -through $tile_outputs -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $reports/boundary_paths.rpt

# RESET PINS IN SHIFT
# The test-mode bypass drives reset registers straight from the pins, so in
# shift their hold must be timed. A pin with no hold path there fails.
if {$mode eq "shift"} {
  foreach port {core_rst_n link_rst_n} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1000000]
    set worst none
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq "none"} {
      puts "reset hold $port: no timed path in shift FAIL"
      set failed 1
    } else {
      puts [format "reset hold %s: %d ends, worst %.1f ps" $port [llength $ends] $worst]
    }
  }
}

append line [expr {$failed ? " FAIL" : " pass"}]
set summary [open $reports/summary.rpt w]
puts $summary $line
close $summary
puts $line
if {$failed} {
  exit 1
}
