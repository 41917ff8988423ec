# ddb_tile, functional mode of the 1.50 GHz grade (ps, fF): the level's
# functional constraints at the grade's period
source constraints/grade_1500.sdc
source constraints/ddb_tile_func.sdc
unset grade_core_period
