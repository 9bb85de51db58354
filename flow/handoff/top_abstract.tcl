source flow/common/libraries.tcl
read_lef $::env(HANDOFF_TILE_LEF)
read_def $::env(HANDOFF_TOP_DIR)/final.def
set views $::env(HANDOFF_VIEWS)
file mkdir $views

# ABSTRACT
# Every layer is blocked over the whole die. The supply pins are the ends of
# the M8 straps at the die's edges, as in the DEF, and the bumps are listed
# apart.
write_abstract_lef -bloat_occupied_layers $views/fvs_top.lef

# BUMPS
# The array of the top's power grid, centred on the die, with VDD where the
# site's indices add up to an even number. Each pad must cover an M9 strap of
# its own net, as the sign-off's feed points assume.
source flow/top/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($net) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}

set out [open $views/fvs_top_bumps.csv w]
puts $out "net,x_um,y_um,pad_um,layer"
set first_x [bump_first $die_width]
set first_y [bump_first $die_height]
set columns [bump_sites $die_width]
set rows [bump_sites $die_height]
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$first_x + $i * $bump_pitch}]
    set y [expr {$first_y + $j * $bump_pitch}]
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set covered 0
    foreach strap $straps($net) {
      if {abs($strap - $x) <= ($bump_pad - $mesh_width) / 2} {
        incr covered
      }
    }
    if {!$covered} {
      error "bump $net at ($x, $y) covers no M9 strap of its net"
    }
    puts $out [format "%s,%.3f,%.3f,%.1f,M9" $net $x $y $bump_pad]
  }
}
close $out
puts [format "bumps: %d columns by %d rows from (%.3f, %.3f) um, pitch %.1f um" \
  $columns $rows $first_x $first_y $bump_pitch]
