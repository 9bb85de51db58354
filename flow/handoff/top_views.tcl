# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
set view_corner $::env(VIEW_CORNER)
set timing_corners [list $view_corner]
source flow/common/libraries.tcl
read_lef $::env(HANDOFF_TILE_LEF)
read_liberty $::env(HANDOFF_TILE_VIEWS)/fvs_tile_$view_corner.lib
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 4}]

# ROUTED TOP
# The signed-off DEF, and the final stage's extraction, which serves every
# corner as in the flow's own final report.
set top_dir $::env(HANDOFF_TOP_DIR)
read_def $top_dir/final.def
read_spef $top_dir/final.spef

# CONSTRAINTS
# The layout's SDC, read as the tile's views read theirs: once the tree is
# built and without port drivers. The top's SDC sets its drivers
# unconditionally, so set_driving_cell is made a no-op for this session. A
# driving cell would be counted into every arc of the model, and again by
# the chip's own buffers.
set ::clock_tree_built 1
set skipped_drivers 0
rename set_driving_cell {}
proc set_driving_cell {args} {
  incr ::skipped_drivers
}
read_sdc constraints/fvs_top_flow.sdc
if {!$skipped_drivers} {
  error "the top's SDC set no driving cell, so nothing was left out"
}

# CLOCK TREE
set reports $::env(HANDOFF_REPORTS)
file mkdir $reports
set report [open $reports/top_views_${view_corner}_clock.rpt w]
with_output_to_variable latency {report_clock_latency -digits 1}
puts $report "$view_corner\n$latency"
close $report

# TIMING MODEL
set views $::env(HANDOFF_VIEWS)
file mkdir $views
write_timing_model -library_name fvs_top_$view_corner -cell_name fvs_top $views/fvs_top_$view_corner.lib
puts "views: fvs_top $view_corner, $skipped_drivers driving-cell commands left out"
