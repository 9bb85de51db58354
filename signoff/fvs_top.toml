# The bumps as feed points, written by the top's flow from its power grid
include = ["signoff/fvs_top.limits.toml", "build/fvs_top/power_sources.toml"]
design = "designs/fvs_top.json"

[files]
synth = "build/fvs_top/synth/fvs_top.v"
def = "build/fvs_top/final.def"
gds = "build/fvs_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fvs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fvs_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fvs_tile"
lef = "build/fvs_tile/views/fvs_tile.lef"
gds = "build/fvs_tile/final.gds"
lib = { slow = "build/fvs_tile/views/fvs_tile_slow.lib", fast = "build/fvs_tile/views/fvs_tile_fast.lib", typical = "build/fvs_tile/views/fvs_tile_typical.lib" }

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
reason = "FIFO words, read at entries that the synchronized write pointer has passed. In this release the output data register also loads while the output FIFO is empty, when the entry it selects is being written; host_out_valid is low then, and the next word loaded replaces whatever was sampled"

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
