# Release 1.0: the top's final layout, with the supply fed along every M9
# strap. Release 1.1 (the supply ECO on this layout) is ddb_top_eco.toml.
include = ["signoff/ddb_top.limits.toml", "signoff/ddb_top.common.toml"]
design = "design.json"

# The tile build whose views the top reads and the functional constraints
# (signoff/ddb_top.common.toml)
[vars]
tile = "ddb_tile"
func_sdc = "constraints/ddb_top_func.sdc"

[files]
synth = "build/ddb_top/synth/ddb_top.v"
def = "build/ddb_top/final/ddb_top.def"
gds = "build/ddb_top/final/ddb_top.gds"

# The committed pin order equals the one built from the final layout
[[rebuilt]]
committed = "views/ddb_top_pins.csv"
built = "build/ddb_top/final/ddb_top_pins.csv"
