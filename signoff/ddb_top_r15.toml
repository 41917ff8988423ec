# Release 1.5's top: release 1.3's top with its power recovered, as a
# scripted ECO on release 1.3's routed top (make LEVEL=ddb_top power, stage
# r15_final) on release 1.5's tile (signoff/ddb_tile_r15.toml): a clock gate
# in front of each SRAM, release 1.4's drop fixes, the flops' threshold
# recovery and the repair of what misses. The RTL is release 1.2's with the
# tile's and the top's power patches, and equivalence starts from its
# synthesis; the limits are the 1.40 GHz part's.
include = ["signoff/ddb_top.limits.toml", "signoff/ddb_top.common.toml", "signoff/ddb_top_bumps.toml"]
design = "designs/ddb_top_r15_bench.json"

# The tile build whose views the top reads and the functional constraints
# (signoff/ddb_top.common.toml)
[vars]
tile = "ddb_tile_r15"
func_sdc = "constraints/ddb_top_func.sdc"
# The release's layout (r15_start, release 1.3's top on release 1.5's tile
# before the ECO, serves for the figures before it: -D stage=r15_start)
stage = "r15_final"

[files]
synth = "build/ddb_top/r15_synth/ddb_top.v"
def = "build/ddb_top/$stage/ddb_top.def"
gds = "build/ddb_top/$stage/ddb_top.gds"

# Release 1.3's top, whose place on the chip this release takes: pins, their
# order, the outline and the M8/M9 mesh stay. The written exception, carried
# over from the 1.50 GHz grade: VSS gains M8 straps half way between the
# mesh's own over the leg's south-west corner and over tile 14
# (flow/grade_supply.mk), with vias to M7 and M9. Sign-off's frozen check
# names its changes by net, so the exception covers VSS on M8, V8 and M9;
# the project's mesh check (make check-frozen_mesh) holds every other shape
# of the mesh and admits only the named straps and their vias. The tile row
# and the SRAM places are held by make check-macro_places.
[frozen]
start = "build/ddb_top/r13_final/ddb_top.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
except = ["VSS"]
reason = "release 1.5's power ECO on release 1.3's routed top: a clock gate takes each SRAM's leaf buffer's place, flops take their regular-threshold twins, cells are resized, added and moved and their nets routed again, and VSS gains M8 straps where its drop needs them; the tile row, the SRAMs and the rest of the M8/M9 mesh stay"

# This release's goals: slack in both modes at both corners, chip power
# recovered by 6% from release 1.3's 289.03 mW, and the drop within 2.0% on
# each rail, under the locked 2.1%
[[goal]]
figure = "setup_slack_ns"
min = 0

[[goal]]
figure = "hold_slack_ns"
min = 0

[[goal]]
figure = "power_mw"
max = 272

[[goal]]
figure = "ir_drop_pct"
max = 2.0

[[goal]]
figure = "bench_line_cycles"
max = 134

# The committed pin order and bump sources equal those built from the layout
[[rebuilt]]
committed = "views/ddb_top_pins.csv"
built = "build/ddb_top/$stage/ddb_top_pins.csv"

[[rebuilt]]
committed = "signoff/ddb_top_bumps.toml"
built = "build/ddb_top/$stage/ddb_top_bumps.toml"

# Single faults of the output stage and its credit bound, each caught by the
# bench (its first line says what the patch breaks); release 1.2's faults,
# written against this release's patched copy of the RTL
[[fault]]
patch = "tests/faults/r15/rec_stage_valid_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r15/rec_stage_select_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r15/rec_stage_fill_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r15/rec_stage_select_turn.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r15/rec_stage_fill_turn.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r15/rec_stage_send_mask.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r15/rec_stage_port_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r15/rec_credit_bound_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r15/rec_credit_bound_low.patch"
fails = "bench"

# Power by group, recorded with the release's figures (no bound)
[[goal]]
figure = "power_clock_mw"
value = "clock_power_mw"

[[goal]]
figure = "power_sequential_mw"
value = "sequential_power_mw"

[[goal]]
figure = "power_combinational_mw"
value = "combinational_power_mw"

[[goal]]
figure = "power_macro_mw"
value = "macro_power_mw"

[[goal]]
figure = "power_leakage_mw"
value = "leakage_power_mw"

[[goal]]
figure = "power_internal_mw"
value = "internal_power_mw"

[[goal]]
figure = "power_switching_mw"
value = "switching_power_mw"
