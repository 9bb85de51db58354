source flow/tile/load.tcl
source flow/tile/settings.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# FIND THE SRAMS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach memory {prim slope cons} {
    if {[string match *$memory* [$inst getName]]} {
      lappend found($memory) $inst
    }
  }
}
foreach memory {prim slope cons} {
  if {![info exists found($memory)] || [llength $found($memory)] != 1} {
    error "expected exactly one $sram_master named *$memory*"
  }
  set sram($memory) [lindex $found($memory) 0]
}

# ORIENTATION
# The SRAM's signal pins sit on one side edge. R0 keeps that edge, MY mirrors
# it; neither turns the M4 pin shapes.
set master [$sram(prim) getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set pin_x 0.0
set pin_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      incr pin_count
    }
  }
}
set pins_on_west [expr {$pin_x / $pin_count < $sram_width / 2}]
set face_east [expr {$pins_on_west ? "MY" : "R0"}]
set face_west [expr {$pins_on_west ? "R0" : "MY"}]

# PLACEMENT, WEST TO EAST
# slope's pins face the channel, and its nets cross prim on M6.
set slope_x $core_left
set prim_x [expr {$core_left + $sram_width + $pin_channel}]
set cons_x [expr {$core_right - $sram_width}]
place_macro -macro_name [$sram(slope) getName] -location "$slope_x $core_bottom" -orientation $face_east -exact
place_macro -macro_name [$sram(prim) getName] -location "$prim_x $core_bottom" -orientation $face_east -exact
place_macro -macro_name [$sram(cons) getName] -location "$cons_x $core_bottom" -orientation $face_west -exact
foreach memory {prim slope cons} {
  $sram($memory) setPlacementStatus FIRM
  puts "$memory: [$sram($memory) getName] at [$sram($memory) getOrient]"
}

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage 2_2_macros
