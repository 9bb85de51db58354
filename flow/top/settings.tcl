# FLOORPLAN
set column_utilization 0.66     ;# own cells of the west column over its rows
set station_pattern {*station*}
set spine_rows 37               ;# 9.99 um between the two tile rows
set edge_gap 4.05               ;# tile to die edge, least
set tile_gap 4.32               ;# between tiles in a row, least
set column_gap 4.32             ;# between the west column and the first tile column
set channel_limit 10.0
set x_grid 0.432                ;# common multiple of the site (0.054) and the M5 pitch (0.048)
set row_height 0.27
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0          ;# shorter row pieces get no tap
set tile_halo 0.27              ;# rows kept off the tiles: one row on the spine side
set spine_mouth_length 6.0      ;# spine kept sparse east of the first tile column's edge
set spine_mouth_density 25      ;# percent of the mouth's sites that cells may take

# PINS, north to south along the west edge
set pin_layers {M4}            ;# the column's M6 straps reach the west edge
set pins_host_in {host_in_valid host_in_ready host_in_data* host_in_last}
set pins_scan {scan_en test_mode scan_in* scan_out*}
set pins_clock {link_clk link_rst_n core_clk core_rst_n}
set pins_sched {sched_start sched_done}
set pins_host_out {host_out_valid host_out_ready host_out_data* host_out_last}

# POWER GRID
set bump_pitch 50.0
set bump_pad 16.0
set bump_feed_step 4.0          ;# feed points along an M9 strap inside a pad

# Sites of whole pads that fit along a die edge, and the first site, which
# centres the array on that edge.
proc bump_sites {length} {
  global bump_pitch bump_pad
  return [expr {int(floor(($length - $bump_pad) / $bump_pitch + 1e-9)) + 1}]
}

proc bump_first {length} {
  global bump_pitch
  return [expr {($length - ([bump_sites $length] - 1) * $bump_pitch) / 2}]
}
set mesh_pitch 6.25             ;# each net's M8 and M9 straps; the nets alternate
set mesh_width 2.0              ;# the layers' widest
set mesh_bump_offset -1.5625    ;# VDD straps 1.5625 um before a bump site, VSS 1.5625 um after
set spine_pair_step 5.0         ;# M8 pair over the spine when the mesh leaves one net out
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 2.7

# PLACEMENT
set scan_chains {4 core_clk 5 link_clk}
set scan_band 2.16              ;# height of one pass of a chain's serpentine
set place_density 0.70
set tie_separation 1.0
set place_setup_margin 10       ;# ps, for the wires still to come

# CLOCK TREE
# Slew at the slow corner, as in the tile.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_slew 75
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 20

# REPAIR
set cts_setup_margin 10         ;# for the wires still to come
set hold_margin 8
set grt_setup_margin 5

# ROUTING
set route_gate_setup -48        ;# ps of setup slack at global route, at least: 5% of the period
set route_gate_hold -5
set route_seed 1

# FILL
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}  ;# every Vt, for its implant
