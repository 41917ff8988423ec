# The 1.50 GHz grade's tile: release 1.3's tile, its RTL and settings, closed
# at the grade's core period of 0.666 ns (make tile-1500-final, built in
# build/ddb_tile_1500). The grade's locked limits and its own goals.
include = "signoff/ddb_tile_1500.limits.toml"
design = "designs/ddb_tile_1500.json"

[files]
synth = "build/ddb_tile_1500/synth/ddb_tile.v"
def = "build/ddb_tile_1500/final/ddb_tile.def"
gds = "build/ddb_tile_1500/final/ddb_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddb_tile_func_1500.sdc"]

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

# Release 1.3's tile, whose place on the chip the grade takes: its pins, their
# order and its outline stay
[frozen]
start = "build/ddb_tile_r13/final/ddb_tile.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade is built again from the same RTL at its own period, inside release 1.3's outline and pins"

# The committed pin order equals the one built from the final layout
[[rebuilt]]
committed = "views/ddb_tile_pins.csv"
built = "build/ddb_tile_1500/final/ddb_tile_pins.csv"

# The grade's goals: slack in both modes, and power within the clock-scaled
# figure and 1% for closure
[[goal]]
figure = "setup_slack_ns"
min = 0

[[goal]]
figure = "hold_slack_ns"
min = 0

[[goal]]
figure = "power_mw"
max = 11.81
