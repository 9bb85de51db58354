source flow/tile/load.tcl
source flow/tile/settings.tcl
open_stage 2_3_pdn

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set layer [$tech findLayer $pin_layer]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set spacing [expr {double([$layer getSpacing]) / $dbu}]

# SPAN OF THE LOGIC
# Between the east face of prim and the west face of cons, found as the
# SRAMs nearest the middle of the die on either side.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set span_west [expr {double([$die xMin]) / $dbu}]
set span_east [expr {double([$die xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {$right <= $middle} {
    set span_west [expr {max($span_west, $right + $macro_halo)}]
  } else {
    set span_east [expr {min($span_east, $left - $macro_halo)}]
  }
}

# FREE TRACKS
# Tracks of the pin layer that no supply strap touches within a spacing.
set grid [$block findTrackGrid $layer]
set blocked {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer} continue
      lappend blocked [list [expr {double([$wire xMin]) / $dbu - $spacing - $pin_width / 2}] \
        [expr {double([$wire xMax]) / $dbu + $spacing + $pin_width / 2}]]
    }
  }
}
set tracks {}
foreach x_dbu [$grid getGridX] {
  set x [expr {double($x_dbu) / $dbu}]
  if {$x < $span_west || $x > $span_east} continue
  set free 1
  foreach span $blocked {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}

# PORT ORDER
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}
set west [ports_matching $pins_west]
set centre [ports_matching $pins_centre]
set east [ports_matching $pins_east]
set placed [concat $west $centre $east]
foreach name [ports_matching *] {
  if {$name ni $placed} {
    error "port $name belongs to no pin group"
  }
}

# PLACEMENT
# The centre pins take every second free track nearest the middle of the
# logic. The clock's leaf net at the top carries a wider rule, and its via
# beside a reset via one track away broke the cut spacing that the router
# could not mend. The west and east groups spread evenly over the free
# tracks on either side.
set logic_middle [expr {($span_west + $span_east) / 2}]
set middle_index 0
foreach x $tracks {
  if {$x > $logic_middle} break
  incr middle_index
}
set centre_first [expr {$middle_index - [llength $centre] + 1}]
set centre_last [expr {$centre_first + 2 * [llength $centre] - 2}]
set centre_tracks {}
for {set index $centre_first} {$index <= $centre_last} {incr index 2} {
  lappend centre_tracks [lindex $tracks $index]
}
set west_tracks [lrange $tracks 0 [expr {$centre_first - 2}]]
set east_tracks [lrange $tracks [expr {$centre_last + 2}] end]

proc spread {names tracks} {
  set count [llength $names]
  set slots [llength $tracks]
  if {$count > $slots} {
    error "$count pins do not fit on $slots tracks"
  }
  set placed {}
  for {set index 0} {$index < $count} {incr index} {
    set slot [expr {$count == 1 ? $slots / 2 : round($index * ($slots - 1.0) / ($count - 1))}]
    lappend placed [lindex $names $index] [lindex $tracks $slot]
  }
  return $placed
}

set positions [concat \
  [spread $west $west_tracks] \
  [spread $centre $centre_tracks] \
  [spread $east $east_tracks]]
set pin_y [expr {$die_top - $pin_depth / 2}]
foreach {name x} $positions {
  place_pin -pin_name $name -layer $pin_layer -location "$x $pin_y" -pin_size "$pin_width $pin_depth"
}
puts [format "pins: %d west, %d centre, %d east, over %.2f to %.2f um" \
  [llength $west] [llength $centre] [llength $east] $span_west $span_east]

save_stage 2_4_pins
