# The tile after the functional ECO of release 1.1, made on the routed database
# of release 1.0. The design is the copy with the patches of eco/ applied, and
# the rails are fed as for the tile, since the ECO leaves the grid as it is.
# The ECO's layout session lists the start cells that it swept.
include = ["signoff/fvs_tile_eco.limits.toml", "signoff/fvs_tile_feeds.toml", "build/eco/fvs_tile/frozen_except.toml"]
design = "build/eco/src/designs/fvs_tile.json"

[files]
synth = "build/eco/fvs_tile/synth/fvs_tile.v"
def = "build/eco/fvs_tile/final.def"
gds = "build/eco/fvs_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fvs_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fvs_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/fakeram_256x128.sv"]
lib = { typical = "build/eco/fvs_tile/views/fakeram_256x128_power.lib" }

# POWER: each SRAM at the specification's estimate, in place of its Liberty's internal power
[power]
macro_mw.fakeram_256x128 = 3.5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after the floorplan"

# PORTS: the tile's own budgets, derived in the constraints notes
[[timing.port]]
name = "tile_id*"
input_ns = [0.04, 0.095]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.04, 0.57]
output_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The top's test-mode selects instantiate this kit cell in the RTL. Sign-off
# brings no model of it where the tile is simulated inside the top's RTL, so
# the bench gets a functional one.
[sim]
models = ["tb/cells/AO22x1_ASAP7_75t_R.v"]

# FROZEN: the routed tile of release 1.0
[frozen]
start = "build/fvs_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the gates of the old cones, which nothing reads once the new cones are in, are swept"

# ECO SIZE
# Planned from the edit list: the cones of the 122 changed register pins and
# the one added register hold 698 cells, with 20% more for repair buffers,
# and 673 old gates may be swept. Each rerouted net is on a pin of one of
# those cells, about two a cell, as release 1.1's ECO gave (998 for 488).
[[goal]]
figure = "cells_added"
max = 840

[[goal]]
figure = "cells_removed"
max = 673

[[goal]]
figure = "nets_rerouted"
max = 1680
