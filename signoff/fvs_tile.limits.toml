# Drumfish-FVS tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 92000                  # ceiling: twice the tile's estimate of 46,000

[limits]
ir_drop_pct = 0.8              # tile share of 3% at 1.25x virus power: 1.0% there, 0.8% at the virus power analysed

[routing]
top_layer = "M6"               # tiles route signals on M1 to M6

[power]
workload = "+test=virus"       # IR is judged under the power-virus load
from_ns = "virus_start_ns"     # window printed by the virus run
to_ns = "virus_end_ns"

# CLOCKS: functional, then scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952              # 1.05 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

# OUTLINE: the re-frozen tile, 193.320 x 96.660 um (18,686.3 um2) from 2:1 at 66%
[[goal]]
figure = "die_area_um2"
max = 18700
