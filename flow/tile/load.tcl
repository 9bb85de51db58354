source flow/common/libraries.tcl
source flow/common/dont_use.tcl

# Layout may size the scan flops that it swaps in.
unset_dont_use [get_lib_cells */SDFH*]

set tile_dir $::env(TILE_DIR)
set tile_sdc constraints/fvs_tile_flow.sdc
file mkdir $tile_dir/reports

set_thread_count 8

# Opens the database of the stage before, with layers, wires and constraints.
# Stages behind the clock tree set ::clock_tree_built first, so that the port
# budgets count from the tree's mean arrival.
proc open_stage {name} {
  global tile_dir tile_sdc
  read_db $tile_dir/$name.odb
  uplevel #0 {
    source flow/common/layers.tcl
    source flow/common/rc.tcl
  }
  read_sdc $tile_sdc
}

proc save_stage {name} {
  global tile_dir
  write_db $tile_dir/$name.odb
}
