# The rails are fed where the top lands on them at the tile's worst placement
include = ["signoff/fvs_tile.limits.toml", "signoff/fvs_tile_feeds.toml"]
design = "designs/fvs_tile.json"

[files]
synth = "build/fvs_tile/synth/fvs_tile.v"
def = "build/fvs_tile/final.def"
gds = "build/fvs_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fvs_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fvs_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]
lib = { typical = "build/fvs_tile/views/fakeram_256x128_power.lib" }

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
