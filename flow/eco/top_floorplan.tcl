# FLOORPLAN OF THE RELEASE
# The re-laid top keeps the released outline. The release's floorplan script
# sizes the west column from the area of the netlist's own cells, which the
# patches change: with patch 25 the column came out one grid step narrower and
# the die 0.432 um narrower than released. This stage runs the release's
# script with two edits: the column's width is the release's, taken from the
# west column fence of the release's floorplan DEF, and before the save the
# stage stops unless the die comes out as released.
set start_def $::env(ECO_FLOORPLAN_DEF)
set stream [open $start_def]
set def_text [read $stream]
close $stream

if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $def_text -> def_units]} {
  error "no units in $start_def"
}
if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $def_text -> released_x released_y]} {
  error "no die area in $start_def"
}
if {![regexp {\n\s+- west_column \( 0 0 \) \( (\d+) (\d+) \) ;} $def_text -> fence_x fence_y]} {
  error "no west_column region in $start_def"
}
set released_column [format %.3f [expr {double($fence_x) / $def_units}]]

set script flow/top/floorplan.tcl
set stream [open $script]
set script_text [read $stream]
close $stream

set sizing {set column_width [snap_up [expr {$column_area / ($column_utilization * $die_height)}] $x_grid]}
if {[string first $sizing $script_text] < 0} {
  error "$script no longer sizes the column as this stage expects"
}
set check {
set eco_die [[ord::get_db_block] getDieArea]
set eco_dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {what is was} [list "die width" [expr {[$eco_die xMax] * $def_units / $eco_dbu}] $::released_x \
                            "die height" [expr {[$eco_die yMax] * $def_units / $eco_dbu}] $::released_y] {
  if {$is != $was} {
    error "the ECO's $what is $is DEF units, released $was"
  }
}
puts "eco floorplan: west column $released_column um as released, die as released"
save_stage 2_1_floorplan}
if {[string first "\nsave_stage 2_1_floorplan" $script_text] < 0} {
  error "$script no longer ends with its save"
}
set script_text [string map [list $sizing "set column_width $released_column" \
  "\nsave_stage 2_1_floorplan" "\n$check"] $script_text]
eval $script_text
