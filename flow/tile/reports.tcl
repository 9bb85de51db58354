# Slack, clock and area reports of a stage, one file each, for every corner
# that the session times.
proc report_stage {stage} {
  global tile_dir timing_corners
  set reports $tile_dir/reports
  set summary [open $reports/${stage}_slack.rpt w]
  foreach corner $timing_corners {
    set scene [expr {[llength $timing_corners] > 1 ? [list -scenes $corner] : {}}]
    foreach {side label} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $side {*}$scene -group_path_count 1] 0]
      set worst [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
      set total 0.0
      foreach end [find_timing_paths -path_delay $side {*}$scene -group_path_count 100000 -slack_max 0] {
        set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
      }
      puts $summary [format "%-8s %-6s worst %8s ps  total %10.1f ps" $corner $label $worst $total]
    }
  }
  close $summary

  report_checks -path_delay max -group_path_count 20 -format end > $reports/${stage}_ends.rpt
  report_checks -path_delay min -group_path_count 20 -format end >> $reports/${stage}_ends.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/${stage}_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_design_area > $reports/${stage}_area.rpt
}

# Latency and skew by corner, and the slowest edge at a register's clock pin
# over all corners.
proc report_clock_tree {stage} {
  global tile_dir timing_corners
  set report [open $tile_dir/reports/${stage}_clock.rpt w]
  set slowest 0.0
  foreach pin [all_registers -clock_pins] {
    foreach edge {rise fall} {
      set slowest [expr {max($slowest, [get_property $pin slew_max_$edge])}]
    }
  }
  puts $report [format "slowest register clock edge %.1f ps (corners %s)" $slowest $timing_corners]
  foreach corner $timing_corners {
    set scene [expr {[llength $timing_corners] > 1 ? [list -scenes $corner] : {}}]
    with_output_to_variable latency {report_clock_latency {*}$scene -digits 1}
    with_output_to_variable skew {report_clock_skew {*}$scene -digits 1}
    puts $report "$corner\n$latency\n$skew"
  }
  close $report
}
