# Geyserite-TGC engine: implementation side of its sign-off
include = "signoff/tgc_engine.limits.toml"
design = "designs/tgc_engine.json"
patience = 4

[files]
synth = "build/tgc_engine/synth.v"
odb = "build/tgc_engine/final.odb"
gds = "build/tgc_engine/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "tgc_tile"
lef = "build/tgc_tile/tgc_tile.lef"
gds = "build/tgc_tile/final.gds"
lib = { slow = "build/tgc_tile/tgc_tile_slow.lib", typical = "build/tgc_tile/tgc_tile_typ.lib", fast = "build/tgc_tile/tgc_tile_fast.lib" }
# the tile as judged at this grade
report = "build/signoff/tgc_tile/report.json"

[[mode]]
name = "func"
sdc = ["constraints/grade_137p5.sdc", "constraints/tgc_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_137p5.sdc", "constraints/tgc_engine/shift.sdc"]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[power]
workload = "test=workload"

# clock-domain crossings
# Each reset pin is released into its own domain and into the other one
# through a two-stage synchronizer (tgc_reset_sync).
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the first stages of its two reset synchronizers, one in each clock domain"

# In shift mode scan_mode holds the synchronizers bypassed, so the pins reach
# the reset inputs of their domains directly.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in test; the tester holds both reset pins steady while the chains shift"

# The bridge's request toggle into the core, its acknowledge toggle and the
# core status bits back into the ring domain, the clip flag among them.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge/request_toggle*", "u_ring_bridge/acknowledge_toggle*", "u_line_control/*", "u_sum_output/sum_clipped*"]
reason = "toggle handshake of the ring bridge and one two-stage synchronizer per status bit (tgc_sync)"

# The held write is stable from the request toggle until the acknowledge
# returns, and the core captures it through a clock gate enabled by the
# synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge/held_*"]
reason = "held payload of the ring bridge, captured under the clock gate that the synchronized request toggle enables"

[[crossing]]
scheme = "static"
from = ["ring_station_id*"]
reason = "station number strap, which must not change while ring_rst_n is high"
