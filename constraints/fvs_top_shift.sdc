set core_period 10000
set link_period 10000
set test_level 1

set link_budget 3000            ;# every port: a tester at 100 MHz
set core_budget 3000
set test_budget 3000
set reset_budget 3000
set reset_hold_budget 2000       ;# the tester moves a reset pin no earlier than 2 ns after its clock's edge
set reset_bound 3400
set tile_reset_bound 4000        ;# through the test-mode bypass: the budget and about 1 ns across the die
set crossing_bound 10000

source constraints/fvs_top_common.sdc
