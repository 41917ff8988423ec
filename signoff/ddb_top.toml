include = "signoff/ddb_top.limits.toml"
design = "design.json"

[files]
synth = "build/ddb_top/synth/ddb_top.v"
def = "build/ddb_top/final/ddb_top.def"
gds = "build/ddb_top/final/ddb_top.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "ddb_tile"
lef = "build/ddb_tile/abstract/ddb_tile.lef"
gds = "build/ddb_tile/final/ddb_tile.gds"
lib = { slow = "build/ddb_tile/abstract/ddb_tile_slow.lib", typical = "build/ddb_tile/abstract/ddb_tile_typical.lib", fast = "build/ddb_tile/abstract/ddb_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ddb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddb_top_shift.sdc"]

# The ready and record handshakes keep their interface's budget both ways
[[timing.port]]
name = "die_ready"
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "ref_ready"
modes = ["func"]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "rec_ready"
modes = ["func"]
input_ns = [0.0, 0.360]

# Clocks, resets and scan ports in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins after the floorplan and chains 4 to 11 are stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronized in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "both resets are held inactive by the tester while the chains shift"
