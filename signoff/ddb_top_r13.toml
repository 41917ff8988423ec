# Release 1.3: release 1.2's final top (rec_final) held as it stands, on
# release 1.3's tile (signoff/ddb_tile_r13.toml), whose scan chains are
# regrouped by clock leaf. The DEF, netlist and RTL are release 1.2's; the
# tile's views and layout are the new tile's (make top-held).
include = ["signoff/ddb_top.limits.toml", "signoff/ddb_top.common.toml", "signoff/ddb_top_bumps.toml"]
design = "designs/ddb_top_rec_bench.json"

# The tile build whose views the top reads and the functional constraints
# (signoff/ddb_top.common.toml)
[vars]
tile = "ddb_tile_r13"
func_sdc = "constraints/ddb_top_func.sdc"

[files]
synth = "build/ddb_top/rec_synth/ddb_top.v"
def = "build/ddb_top/r13_final/ddb_top.def"
gds = "build/ddb_top/r13_final/ddb_top.gds"

# The held top's DEF, netlist and extraction are release 1.2's byte for byte
# (make check-held_layout). Sign-off's frozen check refuses a start that
# equals the final layout ("frozen.start is the final layout itself"), so this
# table keeps release 1.2's own: the start is release 1.1's layout, the pins,
# their order, the outline and the M8/M9 mesh stay, no start cell moves, and
# the cells added and removed are release 1.2's ECO's own counts.
[frozen]
start = "build/ddb_top/grid_final/ddb_top.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 1.2's top, a functional ECO inside the merge on release 1.1's top, held as it stands on the new tile's views"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 386

[[goal]]
figure = "cells_removed"
max = 209

# Slack and power no worse than release 1.2's goals and figure (run r4)
[[goal]]
figure = "setup_slack_ns"
min = 0.014557

[[goal]]
figure = "hold_slack_ns"
min = 0.002067

[[goal]]
figure = "power_mw"
max = 289.4

# The committed pin order and bump sources equal those built from the layout
[[rebuilt]]
committed = "views/ddb_top_pins.csv"
built = "build/ddb_top/r13_final/ddb_top_pins.csv"

[[rebuilt]]
committed = "signoff/ddb_top_bumps.toml"
built = "build/ddb_top/r13_final/ddb_top_bumps.toml"

# Single faults of the output stage and its credit bound, each caught by the
# bench (its first line says what the patch breaks)
[[fault]]
patch = "tests/faults/rec_stage_valid_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rec_stage_select_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rec_stage_fill_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rec_stage_select_turn.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rec_stage_fill_turn.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rec_stage_send_mask.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rec_stage_port_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rec_credit_bound_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rec_credit_bound_low.patch"
fails = "bench"
