# The top of release 1.1, laid out again from the patched copy with the ECO'd
# tile's views, since its change is not local (runs/eco_top.rst). The bumps
# are the feed points that the top's flow writes from its power grid.
include = ["signoff/fvs_top_eco.limits.toml", "build/eco/fvs_top/power_sources.toml"]
design = "build/eco/src/designs/fvs_top.json"

[files]
synth = "build/eco/fvs_top/synth/fvs_top.v"
def = "build/eco/fvs_top/final.def"
gds = "build/eco/fvs_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fvs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fvs_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/fakeram_256x128.sv"]

[[macro]]
name = "fvs_tile"
lef = "build/eco/fvs_tile/views/fvs_tile.lef"
report = "build/signoff/fvs_tile_eco/report.json"
gds = "build/eco/fvs_tile/final.gds"
lib = { slow = "build/eco/fvs_tile/views/fvs_tile_slow.lib", fast = "build/eco/fvs_tile/views/fvs_tile_fast.lib", typical = "build/eco/fvs_tile/views/fvs_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after the floorplan"

# CROSSINGS: host FIFOs and reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
modes = ["func"]
reason = "reset pins into two-stage reset synchronizers in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_rx.u_fifo.write_gray", "u_host_tx.u_fifo.read_gray"]
reason = "Gray pointers from link_clk into two-stage synchronizers on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_rx.u_fifo.read_gray", "u_host_tx.u_fifo.write_gray"]
reason = "Gray pointers from core_clk into two-stage synchronizers on link_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_rx.u_fifo.write_hold_q", "u_host_rx.u_fifo.read_hold_q",
        "u_host_tx.u_fifo.write_hold_q", "u_host_tx.u_fifo.read_hold_q"]
reason = "hold handshake of the FIFO sides, one register into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host_rx.u_fifo.g_entry*.word*", "u_host_tx.u_fifo.g_entry*.word*"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

# PORTS: scan ports are inserted in layout and not timed in func
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The top's test-mode selects instantiate this kit cell in the RTL. Sign-off
# brings no model of it where the tile is simulated inside the top's RTL, so
# the bench gets a functional one.
[sim]
models = ["tb/cells/AO22x1_ASAP7_75t_R.v"]

# FROZEN: the routed top of release 1.0, whose ports, pins and outline stay
[frozen]
start = "build/fvs_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top is laid out again, so its cells, clock tree and wires are new"

# ECO SIZE
# A new layout of the whole level: at most every placed cell of release 1.0
# (75,460) replaced, and every net routed again, the release's 76,446 and up
# to a fifth more from the new layout's buffering (91,735).
[[goal]]
figure = "cells_added"
max = 75460

[[goal]]
figure = "cells_removed"
max = 75460

[[goal]]
figure = "nets_rerouted"
max = 91735
