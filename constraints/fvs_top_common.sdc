# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 29 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk link_clk}]

# TEST CONTROLS
# Scan enable and test mode hold still within a mode: low in func, high in shift.
set_case_analysis $test_level [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it gets 10% either way. At the top it
# is linked only where the tiles are timed flat.
set sram_cells [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set link_outside [at_mean_arrival link_clk]

# Host streams
set host_inputs [get_ports {host_in_valid host_in_data[*] host_in_last host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data[*] host_out_last}]
set_input_delay {*}$link_outside -max $link_budget $host_inputs
set_input_delay {*}$link_outside -min 0 $host_inputs
set_output_delay {*}$link_outside -max $link_budget $host_outputs
set_output_delay {*}$link_outside -min 0 $host_outputs

# Scheduler
set_input_delay {*}$core_outside -max $core_budget [get_ports sched_start]
set_input_delay {*}$core_outside -min 0 [get_ports sched_start]
set_output_delay {*}$core_outside -max $core_budget [get_ports sched_done]
set_output_delay {*}$core_outside -min 0 [get_ports sched_done]

# Scan: chains 0 to 4 shift on core_clk, chain 5 on link_clk
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core_outside -max $test_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max $test_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$link_outside -max $test_budget [get_ports {scan_in[5]}]
set_input_delay {*}$link_outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$link_outside -max $test_budget [get_ports {scan_out[5]}]
set_output_delay {*}$link_outside -min 0 [get_ports {scan_out[5]}]

# Resets
# Their bound below ignores clock latency, so their delays count from each
# clock's source. From the tree's mean arrival they would start the bound
# with the tree's whole latency.
set_input_delay -clock core_clk -max $reset_budget [get_ports core_rst_n]
set_input_delay -clock core_clk -min $reset_hold_budget [get_ports core_rst_n]
set_input_delay -clock link_clk -max $reset_budget [get_ports link_rst_n]
set_input_delay -clock link_clk -min $reset_hold_budget [get_ports link_rst_n]

# ASYNCHRONOUS INPUTS AND CROSSINGS
# Both resets are asserted without regard to either clock and enter two-flop
# synchronizers in both domains, so only the wire to the first stage is bounded.
# The bound ends at clocked checks. The pins' paths into the test-mode bypass
# muxes end there too, where test_mode holds the mux, and take no bound.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}] \
  -to [get_clocks {core_clk link_clk}]
# In func a reset edge has no hold relation to the synchronizer clocks, and
# test_mode holds the bypass muxes shut. In shift the bypass drives the reset
# registers behind the synchronizers and in the tiles straight from the pins,
# so hold is timed there, from the tester's earliest reset edge.
if {!$test_level} {
  set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]
}
# Each station's test-mode bypass joins core_rst_n to the reset pins of its two
# tiles. Synthesis can build that mux with a term that keeps an arc from the
# pin while test_mode is 0, so these paths get their own, longer bound.
# The bound keeps the capture clock's latency. A tile's timing view folds its
# own insertion delay into the pin's setup, which a bound that ignores latency
# still credits at the top but not in flat timing, so the two judged the path
# differently. With the latency in, they judge the same path. The tile's arc
# from the pin to its reset register is held by the tile's input budget on
# core_rst_n.
set_max_delay $tile_reset_bound -from [get_ports core_rst_n] -to [get_pins {g_tile*.u_tile/core_rst_n}]

# core_clk and link_clk are asynchronous. Gray pointers and the FIFO words they
# guard cross within one core_clk period, so the synchronizers see settled data.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# The same bound from link_clk to core_clk, for the host input FIFO.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning; the bounds above keep setup.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
# As above, from link_clk to core_clk.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
