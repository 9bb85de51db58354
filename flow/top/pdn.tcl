source flow/top/load.tcl
source flow/top/settings.tcl
open_stage 2_2_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set tiles [tiles_by_number]
set tile_master [[[lindex $tiles 0] getMaster] getName]
set spine_bottom [expr {double([[[lindex $tiles 0] getBBox] yMax]) / $dbu}]
set spine_top [expr {double([[[lindex $tiles 3] getBBox] yMin]) / $dbu}]
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL ROWS, WEST COLUMN AND SPINE
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset \
  -spacing [expr {$m7_pitch / 2 - $m7_width}]

# MESH
# VDD and VSS straps of the layers' widest 2 um alternate every 3.125 um on M8
# and M9, so that every bump pad of 16 um covers two M9 straps of its own net.
# The straps follow the bump array, which is centred on the die.
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set vdd_offset(M9) [expr {fmod([bump_first $die_width] + $mesh_bump_offset + $mesh_pitch, $mesh_pitch)}]
set vdd_offset(M8) [expr {fmod([bump_first $die_height] + $mesh_bump_offset + $mesh_pitch, $mesh_pitch)}]
foreach layer {M8 M9} {
  add_pdn_stripe -grid top -layer $layer -width $mesh_width -pitch $mesh_pitch \
    -offset $vdd_offset($layer) -spacing $mesh_spacing -starts_with POWER
}

# M8 PAIR OVER THE SPINE
# The spine's cells are fed from M8 right above them. Where the mesh puts only
# one net over the spine, the other gets a strap of its own there.
set over_spine {}
foreach net {VDD VSS} first [list $vdd_offset(M8) [expr {$vdd_offset(M8) + $mesh_pitch / 2}]] {
  for {set y $first} {$y < $die_height} {set y [expr {$y + $mesh_pitch}]} {
    if {$y - $mesh_width / 2 >= $spine_bottom && $y + $mesh_width / 2 <= $spine_top} {
      dict set over_spine $net $y
    }
  }
}
set extra {}
if {[dict size $over_spine] == 0} {
  set extra [list VDD [expr {$spine_centre - $spine_pair_step / 2}] VSS [expr {$spine_centre + $spine_pair_step / 2}]]
} elseif {[dict size $over_spine] == 1} {
  set present [lindex [dict keys $over_spine] 0]
  set missing [expr {$present eq "VDD" ? "VSS" : "VDD"}]
  set y [dict get $over_spine $present]
  set other [expr {$y < $spine_centre ? $y + $spine_pair_step : $y - $spine_pair_step}]
  set other [expr {min(max($other, $spine_bottom + $mesh_width / 2), $spine_top - $mesh_width / 2)}]
  set extra [list $missing [format %.3f $other]]
}
foreach {net y} $extra {
  add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $die_height -number_of_straps 1 \
    -offset $y -nets $net
  puts [format "spine: %s strap on M8 at y %.3f" $net $y]
}

# Via spacing: the cut pitches keep V6, V7 and V8 arrays to the deck's rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles' supply pins are M7 straps. The mesh lands on them at every M8
# crossing, and nothing else of the top's grid enters a tile.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master \
  -orient {R0 MX} -halo "$tile_halo $tile_halo $tile_halo $tile_halo"
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078

# The grid's M5 to M7 straps belong to the west column and the spine alone.
# Blockages over the rest hold them back while pdngen runs, and go after it,
# so that the tiles' pins still take vias from M8.
set column_edge [[lindex [[$block findRegion west_column] getBoundaries] 0] xMax]
set die [$block getDieArea]
set held {}
foreach layer {M5 M6 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  foreach {low high} [list [$die yMin] [expr {round($spine_bottom * $dbu)}] [expr {round($spine_top * $dbu)}] [$die yMax]] {
    lappend held [odb::dbObstruction_create $block $tech_layer $column_edge $low [$die xMax] $high]
  }
}
# Untrimmed, the M9 straps run the full die height and so pass under every
# bump pad of their net, the outer rows too.
pdngen -skip_trim
foreach obstruction $held {
  odb::dbObstruction_destroy $obstruction
}

# Untrimmed straps end a few nanometres past the die; they are cut back to it.
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
        && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} continue
      odb::dbSBox_create $swire [$box getTechLayer] \
        [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
        [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}] \
        [$box getWireShapeType]
      odb::dbSBox_destroy $box
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_pdn
