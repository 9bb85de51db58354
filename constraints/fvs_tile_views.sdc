# The timing views are written without port drivers: a driving cell would be
# counted into every arc of the view and again by the top's own buffers.
set port_drivers 0
source constraints/fvs_tile_flow.sdc
