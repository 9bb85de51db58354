set core_period 952
set test_level 0
source constraints/fvs_tile_common.sdc
