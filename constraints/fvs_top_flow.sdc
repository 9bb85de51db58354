source constraints/fvs_top_func.sdc

# Layout times scan_en as a data input, so that its fan-out to every scan
# flop's SE pin gets a buffer tree that meets the slew limit, and the shift
# paths into the SI pins get hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# test_mode is left free too. In shift the reset pins reach the tiles' reset
# registers through the stations' bypass selects, and with test_mode held at
# 0 layout would never see those paths. Free, they are held to the
# functional bound into the tiles' reset pins, which is the tighter one.
unset_case_analysis [get_ports test_mode]

# scan_en switches only in shift, whose clocks are far slower than the
# functional ones, so its paths get ten cycles for setup. Hold stays at the
# same edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# Toward the link_clk flops the functional crossing bound would take over. In
# shift both clocks run at 10 ns, so scan_en gets most of that period there.
set_max_delay 9000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks link_clk]
