# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
set view_corner $::env(VIEW_CORNER)
set view_stage $::env(VIEW_STAGE)
set timing_corners [list $view_corner]
source flow/tile/load.tcl
source flow/tile/reports.tcl
set tile_sdc constraints/fvs_tile_views.sdc
set ::clock_tree_built [expr {$view_stage ne "3_place"}]
open_stage $view_stage
set views $tile_dir/views
file mkdir $views

# PARASITICS
# The final stage's extraction serves every corner; earlier stages estimate.
if {$view_stage eq "6_final"} {
  read_spef $tile_dir/final.spef
} else {
  estimate_parasitics -placement
}
report_clock_tree views_$view_corner

# TIMING VIEW
write_timing_model -library_name fvs_tile_$view_corner -cell_name fvs_tile $views/fvs_tile_$view_corner.lib

# ABSTRACT
# M1 to M6 are blocked over the whole tile, since its signals use all of
# them. On M7 the tile has only its supply straps, which are its pins, so the
# space between them is left to the top.
if {$view_corner eq "slow"} {
  set abstract $views/fvs_tile.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set file [open $abstract]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set whole [format "RECT  0 0 %g %g ;" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  if {![regsub "\n *LAYER M7 ;\n *$whole" $text "" text]} {
    error "no M7 obstruction over the whole tile in $abstract"
  }
  set file [open $abstract w]
  puts -nonewline $file $text
  close $file
}
puts "views: $view_corner from $view_stage"
