# The 1.50 GHz grade's tile: release 1.3's sources and settings at the grade's
# period, built in build/ddb_tile_1500 (make tile-1500-STAGE)
include flow/ddb_tile_r13.mk
export SDC_FUNC = constraints/ddb_tile_func_1500.sdc

# Release 1.3's core (die 42.768 x 104.760 um less the margins), so that the
# grade keeps its outline whatever synthesis gives at the new period
export CORE_SIZE = 41.688 104.220

# Hold margin of the tree and placement stages, in ps (the tile's 6): run
# t15c met hold by 4.6 ps at FF with 3.60% of the cell area in hold cells,
# at the grade's bound
export HOLD_MARGIN = 5
