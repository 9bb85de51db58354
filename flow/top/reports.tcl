# Slack, limits and area of a stage, one file each, for every corner that the
# session times. The summary also goes to the log, as "STAGE: ..." lines.
proc report_stage {stage} {
  global top_dir timing_corners
  set reports $top_dir/reports
  set summary [open $reports/${stage}_slack.rpt w]
  foreach corner $timing_corners {
    set scene [expr {[llength $timing_corners] > 1 ? [list -scenes $corner] : {}}]
    foreach {side label} {max setup min hold} {
      set worst none
      foreach path [find_timing_paths -path_delay $side {*}$scene -group_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "none" || $slack < $worst} {
          set worst [format %.1f $slack]
        }
      }
      set total 0.0
      set failing 0
      foreach end [find_timing_paths -path_delay $side {*}$scene -group_path_count 100000 -slack_max 0] {
        set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
        incr failing
      }
      set line [format "%-8s %-6s worst %8s ps  total %10.1f ps  %d ends" $corner $label $worst $total $failing]
      puts $summary $line
      puts "$stage: $line"
    }
  }
  close $summary

  report_checks -path_delay max -group_path_count 20 -format end > $reports/${stage}_ends.rpt
  report_checks -path_delay min -group_path_count 20 -format end >> $reports/${stage}_ends.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/${stage}_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_design_area > $reports/${stage}_area.rpt
  puts "$stage: [string trim [exec cat $reports/${stage}_area.rpt]]"
}

# Latency and skew of each clock by corner, and the clock's arrival at the
# tiles' pins, which should lead the top's registers by the tiles' own
# insertion delay.
proc report_clock_tree {stage} {
  global top_dir timing_corners
  set report [open $top_dir/reports/${stage}_clock.rpt w]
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
    with_output_to_variable internal {report_clock_latency {*}$scene -include_internal_latency -clock core_clk -digits 1}
    with_output_to_variable skew {report_clock_skew {*}$scene -digits 1}
    puts $report "$corner\n$latency\n$corner, with the tiles' own insertion delay\n$internal\n$skew"
  }
  puts $report "latest over the corners"
  foreach pin [get_pins {g_tile*.u_tile/core_clk}] {
    puts $report [format "%s: clock at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  close $report
}
