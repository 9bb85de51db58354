# FLOORPLAN
set target_utilization 0.66     ;# cells and SRAMs over the core
set outline_aspect 2.0          ;# width over height
set row_height 0.27
set site asap7sc7p5t
set core_margin 2.16            ;# whole rows and M4 tracks, so SRAM pins land on track
set pin_channel 5.0             ;# between the slope and prim SRAMs
set macro_halo 1.0              ;# rows kept off an SRAM's sides
set row_min_width 14.0          ;# shorter rows beside a macro get no tap
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS, west to east along the north edge
set pin_layer M5
set pin_depth 0.6
set pins_west {bist_* bus_in_* tile_id* bus_out_*}
set pins_centre {core_clk core_rst_n}
set pins_east {step_* cfl_* scan_* test_mode}

# POWER GRID
set rail_width 0.018
# M5 at 2.7 um a net, so that no row end beside an SRAM is more than 2.7 um of
# M1 rail from its supply. At 5.4 um the SRAMs' hold buffers there drew the
# tile's worst drop. M7 straps may be at most 0.64 um wide (M7.W.2).
set m5_width 0.12
set m5_pitch 2.7
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 5.4                ;# a VDD and a VSS strap in each pitch
set sram_m5_pitch 2.16

# SCAN
set scan_chains 4
set scan_band 2.16              ;# height of one pass of a chain's serpentine

# PLACEMENT
set place_density 0.70
# Spreading of hot spots, as {instance_pattern left_sites right_sites} triples.
# The clock gates of the register files' entries share their enable logic and
# would sit side by side, with the first buffers of their trees beside them.
set place_padding {*u_regfile.g_entry*u_gate* 12 12}

# CLOCK TREE
# Slew at the slow corner. The specification's 60 ps holds at typical, which
# is about two thirds of the slow corner's edge.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_slew 75
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 20
set sram_gate_master ICGx5_ASAP7_75t_R

# REPAIR
set cts_setup_margin 10         ;# for the wires still to come
set hold_margin 5               ;# hold inside the top reads a few ps worse than alone
set grt_setup_margin 5

# ROUTING
set route_gate_setup -10        ;# ps of setup slack at global route, at least
set route_gate_hold -5
set route_seed 1

# FILL
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}  ;# every Vt, for its implant
