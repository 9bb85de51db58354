source flow/top/load.tcl
source flow/top/settings.tcl
source flow/top/scan.tcl

# NETLIST
read_verilog $top_dir/synth/fvs_top.v
link_design fvs_top
swap_scan_flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles [tiles_by_number]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# AREA OF THE TOP'S OWN CELLS
set column_area 0.0
set station_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match $station_pattern [$inst getName]]} {
    set station_area [expr {$station_area + $area}]
  } else {
    set column_area [expr {$column_area + $area}]
  }
}

# OUTLINE
# Rows of tiles from the south: edge gap, lower row, spine, upper row, edge gap.
set lower_y $edge_gap
set spine_bottom [snap_up [expr {$lower_y + $tile_height}] $row_height]
set spine_top [expr {$spine_bottom + $spine_rows * $row_height}]
set upper_y $spine_top
set die_height [snap_up [expr {$upper_y + $tile_height + $edge_gap}] $row_height]

# The west column runs the full die height.
set column_width [snap_up [expr {$column_area / ($column_utilization * $die_height)}] $x_grid]

# The bump array is centred on the die. The die widens, by the gaps between
# tiles and the east gap together, until the array gains a column, so that
# its outer columns lie close to the die's edges; where that would take a gap
# past the channel limit, the die keeps its least width.
proc column_positions {gap} {
  global column_width column_gap x_grid tile_width
  set positions {}
  set x [snap_up [expr {$column_width + $column_gap}] $x_grid]
  foreach column {0 1 2} {
    lappend positions $x
    set x [snap_up [expr {$x + $tile_width + $gap}] $x_grid]
  }
  return $positions
}

set gap $tile_gap
set east_gap $edge_gap
set column_x [column_positions $gap]
set least_width [snap_up [expr {[lindex $column_x 2] + $tile_width + $east_gap}] $x_grid]
set wider_width [expr {[bump_sites $least_width] * $bump_pitch + $bump_pad}]
set die_width $least_width
while {$die_width < $wider_width} {
  set gap [expr {$gap + $x_grid}]
  set east_gap [expr {$east_gap + $x_grid}]
  if {$gap > $channel_limit || $east_gap > $channel_limit} {
    set gap $tile_gap
    set east_gap $edge_gap
    set column_x [column_positions $gap]
    set die_width $least_width
    puts "floorplan: a further bump column would need gaps over $channel_limit um"
    break
  }
  set column_x [column_positions $gap]
  set die_width [snap_up [expr {[lindex $column_x 2] + $tile_width + $east_gap}] $x_grid]
}

set tiles_east [expr {[lindex $column_x 2] + $tile_width}]
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
# The rows stop one row short of the south and north edges, so that the rails
# of the outer rows lie wholly on the die.
set core_top [format %.3f [expr {$die_height - $row_height}]]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 $row_height $die_width $core_top" -site $site
source $platform/openRoad/make_tracks.tcl

# TILES
# Tile c and tile c + 3 share column c. The upper row is mirrored about x so
# that both rows turn their pin edge to the spine.
foreach tile $tiles number {0 1 2 3 4 5} {
  set x [lindex $column_x [expr {$number % 3}]]
  if {$number < 3} {
    place_macro -macro_name [$tile getName] -location "$x $lower_y" -orientation R0 -exact
  } else {
    place_macro -macro_name [$tile getName] -location "$x $upper_y" -orientation MX -exact
  }
  $tile setPlacementStatus FIRM
}

# ROWS
# Cells go only into the west column and the spine. Rows beside the tiles are
# cut back to the column, so the narrow gaps hold no cells and need no taps.
set site_master [[lindex [$block getRows] 0] getSite]
set site_width [$site_master getWidth]
set column_sites [expr {round($column_width * $dbu) / $site_width}]
set spine_low [expr {round($spine_bottom * $dbu)}]
set spine_high [expr {round($spine_top * $dbu)}]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $spine_low && $y < $spine_high} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master {*}$origin $orient HORIZONTAL $column_sites $site_width
}

# FENCES
# The stations stay in the spine beside their tile columns, and every other
# cell of the netlist in the west column. Cells that later steps add for
# timing and limits may go into either.
proc fence {name box} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  odb::dbGroup_create $region $name
}
fence west_column [list 0 0 [expr {round($column_width * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach column {0 1 2} {
  set x [expr {round([lindex $column_x $column] * $dbu)}]
  fence station$column [list $x $spine_low [expr {$x + round($tile_width * $dbu)}] $spine_high]
}
set fenced [fence_cells $station_pattern]

# SPINE MOUTH
# Every spine net leaves the west column through the spine's west end, on the
# horizontal layers only. Cells crowded there take the tracks and pin access
# that those wires need, so the mouth keeps a low cell density. The rows in
# the tiles' halo end there in fixed end caps, which stay outside.
set halo [expr {round($tile_halo * $dbu)}]
set mouth [odb::dbBlockage_create $block [expr {round($column_width * $dbu)}] [expr {$spine_low + $halo}] \
  [expr {round(([lindex $column_x 0] + $spine_mouth_length) * $dbu)}] [expr {$spine_high - $halo}]]
$mouth setMaxDensity $spine_mouth_density

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $tile_halo -halo_width_y $tile_halo -row_min_width $row_min_width

source flow/top/layers.tcl
source flow/common/rc.tcl
read_sdc $top_sdc

# REPORT
set spine_width [expr {$spine_top - $spine_bottom}]
set column_utilization_pct [expr {100.0 * $column_area / ($column_width * $die_height)}]
set report [open $top_dir/reports/floorplan.rpt w]
puts $report [format "tile            %10.3f x %.3f um" $tile_width $tile_height]
puts $report [format "column cells    %10.1f um2, %d cells after the fences" $column_area $fenced]
puts $report [format "station cells   %10.1f um2" $station_area]
puts $report [format "column width    %10.3f um, utilization %.1f %%" $column_width $column_utilization_pct]
puts $report [format "spine           %10.3f um, y %.3f to %.3f" $spine_width $spine_bottom $spine_top]
puts $report [format "tile columns    %s um" [join [lmap x $column_x {format %.3f $x}] ", "]]
puts $report [format "gaps            %.3f um between tiles, %.3f um to the east edge" \
  [expr {[lindex $column_x 1] - [lindex $column_x 0] - $tile_width}] [expr {$die_width - $tiles_east}]]
puts $report [format "die             %10.3f x %s um" $die_width $die_height]
puts $report [format "bumps           %d x %d sites, first at (%.3f, %.3f) um" [bump_sites $die_width] \
  [bump_sites $die_height] [bump_first $die_width] [bump_first $die_height]]
close $report
puts [format "floorplan: die %s x %s um, column %.3f um at %.1f %%, spine %.3f um" \
  $die_width $die_height $column_width $column_utilization_pct $spine_width]

save_stage 2_1_floorplan
