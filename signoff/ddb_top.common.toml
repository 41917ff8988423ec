# The top's design description for sign-off, shared by the configuration of
# each release: macros, modes, port budgets, inserted scan, crossings and
# allowed structures. Each release's own file names its layout.

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# The tile's views come from the build that each release's configuration
# names in [vars]: tile = "ddb_tile" for releases 1.0 to 1.2, "ddb_tile_r13"
# for release 1.3, "ddb_tile_1500" for the 1.50 GHz grade
[[macro]]
name = "ddb_tile"
lef = "build/$tile/abstract/ddb_tile.lef"
gds = "build/$tile/final/ddb_tile.gds"
lib = { slow = "build/$tile/abstract/ddb_tile_slow.lib", typical = "build/$tile/abstract/ddb_tile_typical.lib", fast = "build/$tile/abstract/ddb_tile_fast.lib" }

# The functional constraints come from each configuration's [vars] too:
# func_sdc = "constraints/ddb_top_func.sdc" for the 1.40 GHz releases,
# "constraints/ddb_top_func_1500.sdc" for the 1.50 GHz grade
[[mode]]
name = "func"
sdc = ["$func_sdc"]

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
scheme = "synchroniser"
from = ["u_settings_xfer.request", "u_settings_xfer.acknowledge", "u_core_ctrl.replay_request", "u_status_xfer.request", "u_status_xfer.acknowledge"]
reason = "handshake request, acknowledge and replay request, each one register into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_tree.top_leaf_n[4]", "u_reset_tree.u_fabric_sync.q"]
reason = "each domain takes a synchronized copy of the other's reset, which returns its side of both handshakes to idle"

[[crossing]]
scheme = "qualified"
from = ["u_settings_xfer.cross_*"]
reason = "settings set and generation, held in the crossing register while the handshake runs and captured through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_xfer.status_*"]
reason = "counter snapshot, held while the handshake runs and loaded by the fabric registers when the synchronized request arrives"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "chains 0 to 3 enter the tiles, whose scan flops take their functional data while scan_en is low"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "word accesses only: NONSEQ and SEQ are served alike and BUSY is taken as IDLE, so only htrans[1] is read"

[[allow]]
what = "unread_input"
names = ["ref_sol", "ref_eos"]
reason = "both streams carry the same flags and the top uses the die stream's once they are joined; ref_sof is still read to find the swath start"
