set core_period 10000
set test_level 1
source constraints/fvs_tile_common.sdc
