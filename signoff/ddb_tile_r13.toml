# Release 1.3's tile: release 1.2's tile, its RTL and settings unchanged, with
# the scan chains regrouped by clock leaf once the clock tree stands
# (make tile-r13-final, built in build/ddb_tile_r13). The tile's locked
# limits, unchanged, and this release's own goals.
include = "signoff/ddb_tile.limits.toml"
design = "designs/ddb_tile.json"

[files]
synth = "build/ddb_tile_r13/synth/ddb_tile.v"
def = "build/ddb_tile_r13/final/ddb_tile.def"
gds = "build/ddb_tile_r13/final/ddb_tile.gds"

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

# The tile that the top's held layout was built on: its pins, their order and
# its outline stay
[frozen]
start = "build/ddb_tile/final/ddb_tile.def"
keep = ["pins", "pin_order", "outline"]
reason = "the chains are regrouped after the clock tree, so cells, clock tree, repair and routing are built again inside the held outline and pins"

# The committed pin order equals the one built from the final layout
[[rebuilt]]
committed = "views/ddb_tile_pins.csv"
built = "build/ddb_tile_r13/final/ddb_tile_pins.csv"

# This release's goals: area recovered from the hold cells, and power and
# slack no worse than the tile needs
[[goal]]
figure = "cell_area_um2"
max = 2930

[[goal]]
figure = "power_mw"
max = 10.93

[[goal]]
figure = "setup_slack_ns"
min = 0

[[goal]]
figure = "hold_slack_ns"
min = 0
