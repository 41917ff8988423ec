# Release 1.7's top at 1.40 GHz: release 1.6's top with the AHB-Lite
# ERROR response mended, as a functional ECO on release 1.6's routed top
# (make LEVEL=ddb_top error, stage r17_final) on release 1.5's tile
# (signoff/ddb_tile_r15.toml). An ERROR whose first cycle a fabric reset
# meets takes its second cycle at the next edge. The RTL is release 1.6's
# with the ERROR response's patch, and equivalence starts from its
# synthesis; the limits are the 1.40 GHz part's.
include = ["signoff/ddb_top.limits.toml", "signoff/ddb_top.common.toml", "signoff/ddb_top_bumps.toml"]
design = "designs/ddb_top_r17_bench.json"

# The tile build whose views the top reads and the functional constraints
# (signoff/ddb_top.common.toml)
[vars]
tile = "ddb_tile_r15"
func_sdc = "constraints/ddb_top_func.sdc"
stage = "r17_final"

[files]
synth = "build/ddb_top/r17_synth/ddb_top.v"
def = "build/ddb_top/$stage/ddb_top.def"
gds = "build/ddb_top/$stage/ddb_top.gds"

# Release 1.6's top, whose place on the chip this release takes: pins, their
# order, the outline and the M8/M9 mesh (with its nine VSS straps) stay.
# The tile row and the SRAM places are held by make check-macro_places.
[frozen]
start = "build/ddb_top/r16_final/ddb_top.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 1.7's ERROR response ECO on release 1.6's routed top: cells of the register file are removed, added and rewired, delay cells are added on new and changed endpoints and the touched nets are routed again; the tile row, the SRAMs and the M8/M9 mesh stay"

# This release's goals: slack in both modes at both corners, and release
# 1.5's power and drop goals kept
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

# Single faults, each caught by the bench (its first line says what the patch
# breaks): release 1.2's output stage and credit bound, the register file's
# transfer held over a fabric reset, and the ERROR response that the reset
# meets, written against this release's patched copy of the RTL
[[fault]]
patch = "tests/faults/r17/rec_stage_valid_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r17/rec_stage_select_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r17/rec_stage_fill_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r17/rec_stage_select_turn.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r17/rec_stage_fill_turn.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r17/rec_stage_send_mask.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r17/rec_stage_port_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r17/rec_credit_bound_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r17/rec_credit_bound_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r17/ahb_hold_fabric_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r17/ahb_read_bus_address.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r17/ahb_error_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r17/ahb_error_kept_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r17/ahb_error_second_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r17/ahb_error_behind_lost.patch"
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
