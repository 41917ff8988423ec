# Release 1.5's tile: release 1.3's tile with its power recovered, from the
# tile's RTL with eco/tile_power.patch applied to a copy (make
# tile-r15-final, built in build/ddb_tile_r15), inside release 1.3's outline
# and pins. The tile's locked limits and this release's own goals.
include = "signoff/ddb_tile.limits.toml"
design = "designs/ddb_tile_r15.json"

[files]
synth = "build/ddb_tile_r15/synth/ddb_tile.v"
def = "build/ddb_tile_r15/final/ddb_tile.def"
gds = "build/ddb_tile_r15/final/ddb_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddb_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddb_tile_shift.sdc"]

# Tile edges: every port is one register-to-register hop, with 40% of the
# period outside the tile
[[timing.port]]
name = "*"
input_pct = [1.7, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins after the floorplan, stitched by location after global placement and regrouped by clock leaf once the clock tree stands"

# Release 1.3's tile, whose place on the chip this release takes: its pins,
# their order and its outline stay
[frozen]
start = "build/ddb_tile_r13/final/ddb_tile.def"
keep = ["pins", "pin_order", "outline"]
reason = "the tile is built again from the patched RTL inside release 1.3's outline and pins"

# The committed pin order equals the one built from the final layout
[[rebuilt]]
committed = "views/ddb_tile_pins.csv"
built = "build/ddb_tile_r15/final/ddb_tile_pins.csv"

# This release's goals: power recovered, cell area and slack held
[[goal]]
figure = "power_mw"
max = 10.6

[[goal]]
figure = "cell_area_um2"
max = 2930

[[goal]]
figure = "setup_slack_ns"
min = 0

[[goal]]
figure = "hold_slack_ns"
min = 0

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
