source flow/tile/load.tcl
source flow/tile/settings.tcl
source flow/tile/scan.tcl

# NETLIST
read_verilog $tile_dir/synth/fvs_tile.v
link_design fvs_tile

# AREA OF CELLS AND SRAMS
# Flops count at the size of their scan twins, which replace them below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set sram_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    set sram_height [expr {max($sram_height, double([$master getHeight]) / $dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core is as tall as the SRAMs unless the target utilization needs more,
# in whole rows either way. The die keeps the aspect ratio, and the core sits
# inside it by the margin.
set needed_area [expr {($cell_area + $sram_area) / $target_utilization}]
set margin_term [expr {2 * $core_margin * ($outline_aspect - 1)}]
set height [expr {(sqrt($margin_term ** 2 + 4 * $outline_aspect * $needed_area) - $margin_term) / (2 * $outline_aspect)}]
set height [expr {max($height, $sram_height)}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
set die_height [expr {$height + 2 * $core_margin}]
set die_width [expr {$outline_aspect * $die_height}]
set width [expr {$die_width - 2 * $core_margin}]

set die [format "0 0 %.3f %.3f" $die_width $die_height]
set core [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl
source flow/common/layers.tcl
source flow/common/rc.tcl

# SCAN FLOPS
swap_scan_flops
read_sdc $tile_sdc

set utilization [expr {100.0 * ($cell_area + $sram_area) / ($width * $height)}]
set report [open $tile_dir/reports/floorplan.rpt w]
puts $report [format "cell area       %10.1f um2" $cell_area]
puts $report [format "sram area       %10.1f um2" $sram_area]
puts $report [format "die             %10.3f x %.3f um" $die_width $die_height]
puts $report [format "core            %10.3f x %.3f um" $width $height]
puts $report [format "utilization     %10.1f %% (target %.0f %%)" $utilization [expr {100 * $target_utilization}]]
close $report
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f %%" \
  $die_width $die_height $width $height $utilization]

save_stage 2_1_floorplan
