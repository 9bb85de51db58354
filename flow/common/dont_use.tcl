# The flops with a Q pin only and the asynchronous one have no scan twin, so
# every register stays a DFFHQN that layout can swap for an SDFH.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQx4_*
  DFFASRHQN*
  SDF*
  ICG*
}
set_dont_use $dont_use_cells
