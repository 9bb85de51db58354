set core_period 952
set link_period 2000
set test_level 0

set link_budget 900             ;# host streams
set core_budget 420             ;# scheduler
set test_budget 10              ;# scan ports idle in func; above 0 against the mean arrival, which the reference register misses by a few ps
set reset_budget 0
set reset_hold_budget 0
set reset_bound 400
set tile_reset_bound 952        ;# bypass closed in func: one period
set crossing_bound 952

source constraints/fvs_top_common.sdc
