# Release 1.1: the supply ECO on the top's released final layout (make
# top-grid-eco). Metal only: the bank column's M2 rails carried on to the M5
# strap over the SRAM halo with its via stacks, M7 straps between the grid's
# own over the tile row, and the signal wires that they displaced routed
# again. The drop is judged with the bump model of the specification (Layers
# and power), whose sources signoff/ddb_top_bumps.toml lists.
include = ["signoff/ddb_top.limits.toml", "signoff/ddb_top.common.toml", "signoff/ddb_top_bumps.toml"]
design = "design.json"

# The tile build whose views the top reads and the functional constraints
# (signoff/ddb_top.common.toml)
[vars]
tile = "ddb_tile"
func_sdc = "constraints/ddb_top_func.sdc"

[files]
synth = "build/ddb_top/synth/ddb_top.v"
def = "build/ddb_top/grid_final/ddb_top.def"
gds = "build/ddb_top/grid_final/ddb_top.gds"

# The start is release 1.0's final layout as make rebuilds it (its DEF: the
# sign-off tools read an older database schema than the flow writes). Supply
# metal was added on M2 to M5 (rail ends and their via stacks) and on M7 with
# its vias to M6 and M8, and the displaced signal nets were routed again on
# M2 to M7, so the cells, the clock tree, the pins and the outline are those
# of the start, and the M8/M9 mesh keeps its straps and its M8 to M9 vias.
# The new M7 straps reach the M8 straps through M7 to M8 vias, and sign-off
# counts each such via as a change of M8, naming the changes by net: the
# exception names the two supply nets for that reason alone. Every new via's
# M8 shape lies inside an M8 strap of the start (the ECO stage leaves out any
# that would not), and checks/frozen_mesh.py compares the M8, V8 and M9
# shapes with the start's, those vias aside.
[frozen]
start = "build/ddb_top/final/ddb_top.def"
keep = ["netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
except = ["VDD", "VSS"]
reason = "metal-only supply ECO on the released top: no cell added, removed, moved or resized; the supply nets gain M7 to M8 vias inside the start's M8 straps"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The committed pin order and bump sources equal those built from the layout
[[rebuilt]]
committed = "views/ddb_top_pins.csv"
built = "build/ddb_top/grid_final/ddb_top_pins.csv"

[[rebuilt]]
committed = "signoff/ddb_top_bumps.toml"
built = "build/ddb_top/grid_final/ddb_top_bumps.toml"
