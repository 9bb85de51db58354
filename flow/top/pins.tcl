source flow/top/load.tcl
source flow/top/settings.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# SPINE
set tiles [tiles_by_number]
set spine_bottom [expr {double([[[lindex $tiles 0] getBBox] yMax]) / $dbu}]
set spine_top [expr {double([[[lindex $tiles 3] getBBox] yMin]) / $dbu}]
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]

# CLOCK AT THE SPINE'S MOUTH
# core_clk enters where the spine meets the west edge, so its trunk runs
# straight along the spine to the six tiles.
place_pin -pin_name core_clk -layer M4 -location "0 $spine_centre" -force_to_die_boundary

# GROUPS ON THE WEST EDGE
# Each interface keeps a band of the edge, host input to the north and host
# output to the south, the narrow ones beside the spine.
proc band {low high} {
  format "left:%.3f-%.3f" $low $high
}
set pin_bands [list \
  $pins_host_in [band [expr {$spine_top + 12}] [expr {$die_height - 4}]] \
  $pins_scan [band [expr {$spine_top + 2}] [expr {$spine_top + 11}]] \
  [lsearch -all -inline -not $pins_clock core_clk] [band [expr {$spine_bottom - 2}] [expr {$spine_top + 1}]] \
  $pins_sched [band [expr {$spine_bottom - 6}] [expr {$spine_bottom - 3}]] \
  $pins_host_out [band 4 [expr {$spine_bottom - 12}]]]
foreach {patterns region} $pin_bands {
  set ports [get_ports $patterns]
  set_io_pin_constraint -pin_names $ports -region $region
}

place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage 2_2_pins
