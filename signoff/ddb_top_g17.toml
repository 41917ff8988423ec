# Release 1.7's 1.50 GHz grade: the grade's release 1.6 top with the
# AHB-Lite ERROR response mended, as a functional ECO on its routed top (make
# LEVEL=ddb_top error-grade, stage g17_final) on the grade's tile
# (signoff/ddb_tile_1500.toml). The RTL is the grade's release 1.6 RTL with
# the ERROR response's patch, and equivalence starts from its synthesis; the
# limits and the period are the grade's.
include = ["signoff/ddb_top_1500.limits.toml", "signoff/ddb_top.common.toml", "signoff/ddb_top_bumps.toml"]
design = "designs/ddb_top_g17_bench.json"

[vars]
tile = "ddb_tile_1500"
func_sdc = "constraints/ddb_top_func_1500.sdc"
stage = "g17_final"

[files]
synth = "build/ddb_top/g17_synth/ddb_top.v"
def = "build/ddb_top/$stage/ddb_top.def"
gds = "build/ddb_top/$stage/ddb_top.gds"

# The grade's release 1.6 top, whose place on the chip this release takes:
# pins, their order, the outline and the M8/M9 mesh (with its nine VSS
# straps) stay. The tile row and the SRAM places are held by make
# check-macro_places.
[frozen]
start = "build/ddb_top/g16_final/ddb_top.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 1.7's ERROR response ECO on release 1.6's routed top of the grade: cells of the register file are removed, added and rewired, delay cells are added on new and changed endpoints and the touched nets are routed again; the tile row, the SRAMs and the M8/M9 mesh stay"

# The grade's goals: slack in both modes at both corners and its power
[[goal]]
figure = "setup_slack_ns"
min = 0

[[goal]]
figure = "hold_slack_ns"
min = 0

[[goal]]
figure = "power_mw"
max = 313

[[rebuilt]]
committed = "views/ddb_top_pins.csv"
built = "build/ddb_top/$stage/ddb_top_pins.csv"

[[rebuilt]]
committed = "signoff/ddb_top_bumps.toml"
built = "build/ddb_top/$stage/ddb_top_bumps.toml"

# Single faults, each caught by the bench (its first line says what the patch
# breaks): release 1.2's output stage and credit bound, the register file's
# transfer held over a fabric reset, and the ERROR response that the reset
# meets, written against this release's patched copy of the RTL
[[fault]]
patch = "tests/faults/g17/rec_stage_valid_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/g17/rec_stage_select_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/g17/rec_stage_fill_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/g17/rec_stage_select_turn.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/g17/rec_stage_fill_turn.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/g17/rec_stage_send_mask.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/g17/rec_stage_port_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/g17/rec_credit_bound_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/g17/rec_credit_bound_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/g17/ahb_hold_fabric_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/g17/ahb_read_bus_address.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/g17/ahb_error_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/g17/ahb_error_kept_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/g17/ahb_error_second_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/g17/ahb_error_behind_lost.patch"
fails = "bench"
