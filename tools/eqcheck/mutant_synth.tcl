# The mutant jobs run the tile's synthesis script at their own thread count,
# which gatesyn says does not change the netlist.
set mutant_threads [expr {[info exists ::env(MUTANT_THREADS)] ? $::env(MUTANT_THREADS) : 4}]
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count $::mutant_threads
}

source tools/fvs_tile_synth.tcl
