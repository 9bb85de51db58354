# Drumfish-FVS top after a functional ECO: the same limits as the top
kind = "block"
kit = "asap7"
cells = 60000                  # ceiling: twice the top's own estimate of 30,000; the tiles are hardened blocks

[limits]
ir_drop_pct = 1.6              # top share of 3% at 1.25x virus power: 2.0% there, 1.6% at the virus power analysed

[routing]
top_layer = "M7"               # the top routes signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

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
name = "link_clk"
modes = ["func"]
period_ns = 2.0                # 500 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "link_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# PORTS: functional budgets from the mean clock arrival at the port registers
[[timing.port]]
name = ["host_in_*", "host_out_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["sched_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# PORTS: scan shift, a tester at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT: about 8,200 cycles a step at two lanes, scaled for the lane count
[[goal]]
figure = "step_lane_cycles"
value = "bench_step_cycles * bench_lanes"
max = 16800

# OUTLINE: the re-frozen top, 667.008 x 211.410 um (141,012.2 um2), from the tiles and channels of at most 10 um
[[goal]]
figure = "die_area_um2"
max = 141100
