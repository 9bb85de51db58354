source flow/common/libraries.tcl
source flow/common/dont_use.tcl

# TILE VIEWS
# Each corner gets the tile's own view of that corner, written in a session of
# its own, so that hold across the tile's edge is timed with the fast view.
read_lef $::env(TILE_LEF)
foreach corner $timing_corners {
  set tile_view $::env(TILE_VIEWS)/fvs_tile_$corner.lib
  if {[llength $timing_corners] > 1} {
    read_liberty -corner $corner $tile_view
  } else {
    read_liberty $tile_view
  }
}

set top_dir $::env(TOP_DIR)
set top_sdc constraints/fvs_top_flow.sdc
file mkdir $top_dir/reports

set_thread_count 6

# Opens the database of the stage before, with layers, wires and constraints.
# Stages behind the clock tree set ::clock_tree_built first, so that the port
# budgets count from the tree's mean arrival.
proc open_stage {name} {
  global top_dir top_sdc
  read_db $top_dir/$name.odb
  uplevel #0 {
    source flow/top/layers.tcl
    source flow/common/rc.tcl
  }
  read_sdc $top_sdc
}

proc save_stage {name} {
  global top_dir
  write_db $top_dir/$name.odb
  write_def $top_dir/$name.def
}

# Tiles by their number, the last number in the instance name.
proc tiles_by_number {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
      error "tile [$inst getName] has no number in its name"
    }
    lappend found [list $number $inst]
  }
  if {[llength $found] != 6} {
    error "expected six tiles, found [llength $found]"
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# Puts every cell that has no group yet into its fence. A station's cells go
# into the spine beside its tile column, and so does a cell whose loads all
# lie in one tile column (its tiles and station), such as a tile's reset
# register. All others go into the west column.
proc fence_cells {station_pattern} {
  set block [ord::get_db_block]
  set column_of {}
  foreach tile [tiles_by_number] number {0 1 2 3 4 5} {
    dict set column_of [$tile getName] [expr {$number % 3}]
  }
  set free {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set name [$inst getName]
    if {[string match $station_pattern $name]} {
      if {![regexp {station(\d+)} $name -> number] && ![regexp {(\d+)\D{0,3}\.?u_station} $name -> number]} {
        error "station cell $name has no station number"
      }
      [$block findGroup station$number] addInst $inst
    } else {
      lappend free $inst
    }
  }

  # Pull cells toward the tiles, one level of fan-in a round.
  set pulled 0
  set changed 1
  while {$changed} {
    set changed 0
    set still {}
    foreach inst $free {
      set columns {}
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
          lappend columns west
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set other [$load getInst]
          incr loads
          if {[[$other getMaster] isBlock]} {
            lappend columns [dict get $column_of [$other getName]]
          } elseif {[$other getGroup] ne "NULL" && [string match station* [[$other getGroup] getName]]} {
            lappend columns [string range [[$other getGroup] getName] 7 end]
          } else {
            lappend columns west
          }
        }
      }
      set columns [lsort -unique $columns]
      if {$loads && [llength $columns] == 1 && $columns ne "west"} {
        [$block findGroup station$columns] addInst $inst
        incr pulled
        set changed 1
      } else {
        lappend still $inst
      }
    }
    set free $still
  }

  set column [$block findGroup west_column]
  foreach inst $free {
    $column addInst $inst
  }
  puts "fence: [llength $free] cells in the west column, $pulled pulled beside their tiles"
  return [llength $free]
}
