# The 1.50 GHz grade's top: release 1.3's top (the held release 1.2 layout)
# at the grade's core period of 0.666 ns, on the grade's tile
# (signoff/ddb_tile_1500.toml), with a scripted timing and supply ECO on the
# routed database (make top-grade, stage g15_final). The RTL and the netlist
# that equivalence starts from are release 1.2's; the limits are the grade's.
include = ["signoff/ddb_top_1500.limits.toml", "signoff/ddb_top.common.toml", "signoff/ddb_top_bumps.toml"]
design = "designs/ddb_top_1500_bench.json"

# The tile build whose views the top reads and the functional constraints
# (signoff/ddb_top.common.toml)
[vars]
tile = "ddb_tile_1500"
func_sdc = "constraints/ddb_top_func_1500.sdc"
# The grade's layout (g15_start, release 1.3's top on the grade's tile before
# the ECO, serves for the figures before it: -D stage=g15_start)
stage = "g15_final"

[files]
synth = "build/ddb_top/rec_synth/ddb_top.v"
def = "build/ddb_top/$stage/ddb_top.def"
gds = "build/ddb_top/$stage/ddb_top.gds"

# Release 1.3's top, whose place on the chip the grade takes: pins, their
# order, the outline and the M8/M9 mesh stay. The written exception: VSS
# gains M8 straps half way between the mesh's own where its drop needs them
# (flow/grade_supply.mk), with vias to M7 and M9. Sign-off's frozen check
# names its changes by net, so the exception covers VSS on M8, V8 and M9;
# the project's mesh check (make GRADE=1500 check-frozen_mesh) holds every
# other shape of the mesh and admits only the named straps and their vias.
# The tile row and the SRAM places are held by make check-macro_places.
[frozen]
start = "build/ddb_top/r13_final/ddb_top.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
except = ["VSS"]
reason = "the grade's timing and supply ECO on release 1.3's routed top: cells are resized, added and moved and their nets routed again, and VSS gains M8 straps where its drop needs them; the tile row, the SRAMs and the rest of the M8/M9 mesh stay"

# The grade's goals: slack in both modes at both corners, and chip power
# within the clock-scaled figure and 1% for closure
[[goal]]
figure = "setup_slack_ns"
min = 0

[[goal]]
figure = "hold_slack_ns"
min = 0

[[goal]]
figure = "power_mw"
max = 313

# The committed pin order and bump sources equal those built from the layout
[[rebuilt]]
committed = "views/ddb_top_pins.csv"
built = "build/ddb_top/$stage/ddb_top_pins.csv"

[[rebuilt]]
committed = "signoff/ddb_top_bumps.toml"
built = "build/ddb_top/$stage/ddb_top_bumps.toml"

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
