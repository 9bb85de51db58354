# CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 29 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST CONTROLS
# Scan enable and test mode hold still within a mode: low in func, high in shift.
set_case_analysis $test_level [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical Liberty view only, so its delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# core_rst_n's budget also bounds the tile's arc from the pin to its reset
# register in shift, where the top's test-mode bypass drives the pin straight
# from the port.
set spine_inputs [get_ports {
  core_rst_n bus_in_* step_go step_stage step_parity step_dt_valid step_dt[*]
  bist_start bist_mode[*] scan_en test_mode scan_in[*]
}]
set_input_delay {*}$outside -max 570 $spine_inputs
set_input_delay {*}$outside -min 40 $spine_inputs

# tile_id is tied at the top and never switches, and the tile reads it without
# a boundary register, so its budget leaves the tile most of the period.
set_input_delay {*}$outside -max 95 [get_ports {tile_id[*]}]
set_input_delay {*}$outside -min 40 [get_ports {tile_id[*]}]

set_output_delay {*}$outside -max 570 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
