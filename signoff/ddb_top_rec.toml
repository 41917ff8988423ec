# Release 1.2: rec_ready registered at the port, a functional ECO on release
# 1.1's top (make top-rec-eco). The patched RTL is the frozen RTL with
# eco/rec_ready.patch applied (build/ddb_top/rec_rtl), and its synthesis is
# the reference that equivalence proves the ECO'd netlist against.
include = ["signoff/ddb_top.limits.toml", "signoff/ddb_top.common.toml", "signoff/ddb_top_bumps.toml"]
design = "designs/ddb_top_rec_bench.json"

# The tile build whose views the top reads and the functional constraints
# (signoff/ddb_top.common.toml)
[vars]
tile = "ddb_tile"
func_sdc = "constraints/ddb_top_func.sdc"

[files]
synth = "build/ddb_top/rec_synth/ddb_top.v"
def = "build/ddb_top/rec_final/ddb_top.def"
gds = "build/ddb_top/rec_final/ddb_top.gds"

# The start is release 1.1's layout. Cells inside the merge are removed,
# added and rewired, and the nets that they touch are routed again on M2 to
# M7, so the netlist, the placement and the clock tree change; the pins,
# their order, the outline and the M8/M9 mesh stay.
[frozen]
start = "build/ddb_top/grid_final/ddb_top.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "functional ECO inside the merge on release 1.1's top: no start cell moves, and no supply metal is added"

# No start cell moves. The bounds on cells added and removed are the ECO's
# own counts on the layout of this release (trial d10, runs/rec_ready_eco.rst):
# the netlist difference, the port buffers, the copied clock branch, the
# rec_ready registers' own clock branch and last gates, the repair of the
# new logic and the delay cells of the hold step.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 386

[[goal]]
figure = "cells_removed"
max = 209

# The top's slack is no worse than release 1.1's (run e3)
[[goal]]
figure = "setup_slack_ns"
min = 0.014557

[[goal]]
figure = "hold_slack_ns"
min = 0.002067

# The committed pin order and bump sources equal those built from the layout
[[rebuilt]]
committed = "views/ddb_top_pins.csv"
built = "build/ddb_top/rec_final/ddb_top_pins.csv"

[[rebuilt]]
committed = "signoff/ddb_top_bumps.toml"
built = "build/ddb_top/rec_final/ddb_top_bumps.toml"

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
